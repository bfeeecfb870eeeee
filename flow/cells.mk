# Cells that synthesis and repair may use: the barred list of this design
#
# The kit's cells of fractional drive (names with "xp", and the x1p5 gates)
# are barred by the platform to ease congestion. This design keeps that bar,
# cell by cell below with the cell of the same function that serves instead,
# so that the synthesized netlists of every level stay those of release 1.0.
#
# The four delay cells HB1xp67 to HB4xp67 are free for hold repair alone.
# At the fast corner, on a light load, HB4xp67 delays 34 to 36 ps, as long as
# a chain of two or three BUFx2 cells (13 to 15 ps each), in 1.4 times the
# area of one (the kit's fast Liberty). Under the platform's bar the repairs
# before routing held short paths with such chains; only the repair after
# detailed routing, whose stage set no bar, sized 2,185 of the top's hold
# buffers into delay cells in release 1.0. Synthesis may not use them, and the
# layout flow reserves them for hold repair, so that no setup
# or slew repair takes them for buffers.
HOLD_CELLS := HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

BARRED_SMALL :=
BARRED_SMALL += A2O1A1Ixp33_ASAP7*    # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += A2O1A1O1Ixp25_ASAP7*  # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI211xp5_ASAP7*      # AOI211x1 serves
BARRED_SMALL += AOI21xp33_ASAP7*      # AOI21x1 serves
BARRED_SMALL += AOI21xp5_ASAP7*       # AOI21x1 serves
BARRED_SMALL += AOI221xp5_ASAP7*      # AOI221x1 serves
BARRED_SMALL += AOI222xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI22xp33_ASAP7*      # AOI22x1 serves
BARRED_SMALL += AOI22xp5_ASAP7*       # AOI22x1 serves
BARRED_SMALL += AOI311xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI31xp33_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI31xp67_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI321xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI322xp5_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI32xp33_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI331xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI332xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI333xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += AOI33xp33_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += HAxp5_ASAP7*          # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += INVxp33_ASAP7*        # INVx1 serves, on the same 0.162 um width
BARRED_SMALL += INVxp67_ASAP7*        # INVx1 serves, on the same 0.162 um width
BARRED_SMALL += MAJIxp5_ASAP7*        # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += NAND2x1p5_ASAP7*      # NAND2x1 and NAND2x2 serve
BARRED_SMALL += NAND2xp33_ASAP7*      # NAND2x1 and NAND2x2 serve
BARRED_SMALL += NAND2xp5_ASAP7*       # NAND2x1 and NAND2x2 serve
BARRED_SMALL += NAND2xp67_ASAP7*      # NAND2x1 and NAND2x2 serve
BARRED_SMALL += NAND3xp33_ASAP7*      # NAND3x1 and NAND3x2 serve
BARRED_SMALL += NAND4xp25_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += NAND4xp75_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += NAND5xp2_ASAP7*       # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += NOR2x1p5_ASAP7*       # NOR2x1 and NOR2x2 serve
BARRED_SMALL += NOR2xp33_ASAP7*       # NOR2x1 and NOR2x2 serve
BARRED_SMALL += NOR2xp67_ASAP7*       # NOR2x1 and NOR2x2 serve
BARRED_SMALL += NOR3xp33_ASAP7*       # NOR3x1 and NOR3x2 serve
BARRED_SMALL += NOR4xp25_ASAP7*       # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += NOR4xp75_ASAP7*       # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += NOR5xp2_ASAP7*        # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += O2A1O1Ixp33_ASAP7*    # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += O2A1O1Ixp5_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI211xp5_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI21xp33_ASAP7*      # OAI21x1 serves
BARRED_SMALL += OAI21xp5_ASAP7*       # OAI21x1 serves
BARRED_SMALL += OAI221xp5_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI222xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI22xp33_ASAP7*      # OAI22x1 serves
BARRED_SMALL += OAI22xp5_ASAP7*       # OAI22x1 serves
BARRED_SMALL += OAI311xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI31xp33_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI31xp67_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI321xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI322xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI32xp33_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI331xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI332xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI333xp33_ASAP7*     # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += OAI33xp33_ASAP7*      # made only in fractional drive; the logic maps to other gates
BARRED_SMALL += XNOR2xp5_ASAP7*       # XNOR2x1 and XNOR2x2 serve
BARRED_SMALL += XOR2xp5_ASAP7*        # XOR2x1 and XOR2x2 serve

# Scan flip-flops and clock gates are placed by the flow's own scripts, which
# swap each flip-flop for its scan twin after the floorplan; DFFHQx4 has no
# scan twin. The design clocks every register on the rising edge and has no
# latch: the falling-edge flip-flops and the latches stay out.
BARRED_SEQUENTIAL := SDF* ICG* DFFHQx4* DFFL* DH* DL*

# barred in layout, and in synthesis with the delay cells too
DONT_USE := $(BARRED_SMALL) $(BARRED_SEQUENTIAL)
SYNTH_DONT_USE := $(DONT_USE) $(HOLD_CELLS)
