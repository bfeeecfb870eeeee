# Setup repair with coupling counted

# The level is timed with its extracted coupling capacitance counted twice at
# the slow corner and not at all at the fast one, as the crosstalk bound
# counts it, and the late paths that miss this margin in ps are repaired at
# their long nets, in a few rounds.
export COUPLING_SETUP_FACTOR = 2
export COUPLING_HOLD_FACTOR = 0
export COUPLED_SETUP_MARGIN = 5
export COUPLED_REPAIR_ROUNDS = 4

# Lengths in um from which a net counts as a long hop and, if most of it lies
# below the lift layer, is moved up to the lift layer and above.
export COUPLED_HOP_LENGTH = 20
export COUPLED_LIFT_LENGTH = 40
export COUPLED_LIFT_LAYER = M4

# A driver of a long hop that is weaker than this drive is sized up. The
# repeater is the cell put behind a delay cell or at a net's middle.
export COUPLED_DRIVE = 3
export COUPLED_REPEATER = BUFx4f_ASAP7_75t_R

# Hold at the fast corner with the coupling left out is padded up to this
# margin, in ps. The top reads its partitions through their views, whose arcs
# count every coupling once, so the flat bound reads the paths into them
# worse than the top's own timing does: on the first layouts at 0.888 ns the
# top's repair ended at +2.5 ps and the flat bound read -2.8 ps on scan_in[5]
# into u_pair_0, and on the second, with 6 ps kept, it ended at +6.4 ps where
# the bound read 0.0 ps from u_pair_3's lock flag into the register port
# (runs/speed_grade.rst). The top and the ECO's top keep 10 ps; a partition,
# which its own timing reads whole, keeps none.
export COUPLED_HOLD_MARGIN = $(if $(filter lane_pair reorder_crossbar,$(DESIGN_NAME)),0,10)
