# Equivalence of a restructured module with its release 1.2 form
#
# Yosys reads both, with the module names REFERENCE_TOP and RESTRUCTURED_TOP
# that formal/restructure.mk gives the copies, pairs their registers by name
# and proves every pair's next state and every output equal, by induction
# over two cycles. The ICG cell of clock_gate is the same stand-in on both sides.
read_slang formal/icg_stand_in.sv rtl/rx_pma_pkg.sv rtl/clock_gate.sv build/formal/restructure/reference.sv build/formal/restructure/restructured.sv --top reference_top --top restructured_top
proc
opt_clean
rename reference_top gold
rename restructured_top gate
flatten gold gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
