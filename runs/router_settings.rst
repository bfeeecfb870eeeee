Router settings in tools/
=========================

The commits that this record names for its trials belong to release 1.2's
development history, which was not kept: their changes stand in commits
9d9d59f to 61bf030, on which the release 1.2 layouts were built again.

Release 1.1 left some of the router's own commands and options in the flow:
the reservation of the delay cells for hold repair and the parts of its
sign-off aim in ``flow/dont_use.tcl``, the top's repair options in
``flow/rx_pma/config.mk``, the price of slack for the repair that keeps room
for the ECO in ``flow/rx_pma/cts_post.tcl``, and the router's name as a
default of the cell-class count. They now stand in ``tools/``
(commit d222469): ``tools/pnr_settings.tcl`` is sourced by the cell bars at
every layout stage and defines the two hooks around the ECO-room repair, and
``tools/tools.mk`` gives the top's repair options and the settings file to
the stock flow. The flow outside ``tools/`` keeps to OpenROAD's commands
(commit 8b18fcc).

Result
------

Every level and the ECO were built again from synthesis in the development
build at commit 8b18fcc with 7 threads (``make THREADS=7 signoff-layouts
eco``) and compared with the release 1.1 build of commit 208a294.

=================================  =======================================
output                             against release 1.1
=================================  =======================================
final DEF of each level and ECO    byte for byte the same
final netlist of each level        byte for byte the same
timing views and abstracts         byte for byte the same
GDS of each level and ECO          same content (KLayout's layout
                                   comparison); the headers' time stamps
                                   differ
ECO summary                        237 added, 82 removed, 0 moved,
                                   setup +12.4 ps, hold +9.8 ps
=================================  =======================================

The sign-off was not run on these layouts, because they equal release 1.1's.
