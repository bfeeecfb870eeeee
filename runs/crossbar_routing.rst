Crossbar routing and its starting utilization
=============================================

The crossbar was first floorplanned at the specification's starting
utilization of 50%. Every physical lane's 25 bits reach all 32 logical lanes
across the partition's whole width, so the partition is bound by wires, not
cells. At 50% global routing asked for 90% of the M2 to M6 capacity, and
detailed routing ended with 111,702 violations.

The fix was a wider outline, at the same height as the slices: 43% at the
start. Global routing then asked for 77% of the capacity, and detailed
routing ended with 0 violations.

==================  ========  ========
figure              50%       43%
==================  ========  ========
global route use    90%       77%
router violations   111,702   0
==================  ========  ========

The 43% crossbar signs off (see *Sign-off of the partitions*). The starting
utilization of 50% is therefore missed by 7 points, and it stays open in the
pending list. Not tried: a crossbar split in two mux stages at different
places, or routing layers above M6, which the partition may not use.
