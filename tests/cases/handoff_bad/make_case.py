#!/usr/bin/env python3
"""A small hand-off of rx_pma whose views disagree in five places"""

import os
import sys

import klayout.db as db

# Four pins on the south edge, in um: name, layer, x0, x1
PINS = [
    ("serdes_data[0]", "M5", 2.544, 2.568),
    ("serdes_data[1]", "M5", 3.120, 3.144),
    ("pcs_data[0]", "M5", 20.000, 20.024),
    ("pcs_valid[0]", "M5", 21.008, 21.032),
]
WIDTH, HEIGHT = 40.0, 20.0
LAYERS = {"M5": 50}


def liberty(corner):
    # The setup of serdes_data[0] is far over the 941 ps period less its budget.
    lines = [f'library (rx_pma_{corner}) {{', '  time_unit : "1ps";', '  cell (rx_pma) {']
    lines += ['    pin("clk") {', '      direction : input;', '      clock : true;']
    for kind, value in (("min_clock_tree_path", 250.0), ("max_clock_tree_path", 260.0)):
        lines += ['      timing() {', f'        timing_type : {kind};', '        cell_rise(scalar) {',
                  f'          values("{value}");', '        }', '      }']
    lines += ['    }']
    for name, setup in (("serdes_data[0]", 900.0), ("serdes_data[1]", -100.0)):
        lines += [f'    pin("{name}") {{', '      direction : input;']
        for kind, value in (("setup_rising", setup), ("hold_rising", 150.0)):
            lines += ['      timing() {', '        related_pin : "clk";', f'        timing_type : {kind};',
                      '        rise_constraint(scalar) {', f'          values("{value}");', '        }', '      }']
        lines += ['    }']
    for name in ("pcs_data[0]", "pcs_valid[0]"):
        lines += [f'    pin("{name}") {{', '      direction : output;', '      timing() {', '        related_pin : "clk";',
                  '        timing_type : rising_edge;', '        cell_rise(scalar) {', '          values("350.0");', '        }',
                  '      }', '    }']
    lines += ['  }', '}']
    return "\n".join(lines) + "\n"


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    path = lambda name: os.path.join(out, name)

    # LEF
    lef = ["VERSION 5.8 ;", "MACRO rx_pma", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    lef += ["  PIN clk", "    DIRECTION INPUT ;", "    PORT", "      LAYER M5 ;", "        RECT 30.000 19.600 30.024 20.000 ;",
            "    END", "  END clk"]
    for name, layer, x0, x1 in PINS:
        direction = "INPUT" if name.startswith("serdes") else "OUTPUT"
        lef += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    PORT", f"      LAYER {layer} ;",
                f"        RECT {x0:.3f} 0 {x1:.3f} 0.4 ;", "    END", f"  END {name}"]
    lef += ["END rx_pma", "END LIBRARY"]
    with open(path("rx_pma.lef"), "w") as handle:
        handle.write("\n".join(lef) + "\n")

    # GDS: serdes_data[1] moved by a micron, and an extra label pcs_data[9]
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("rx_pma")
    top.shapes(layout.layer(100, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    pins = layout.layer(LAYERS["M5"], 251)
    labels = layout.layer(LAYERS["M5"], 2)
    shapes = [("clk", 30.0, 30.024, 19.6, 20.0)] + [(name, x0, x1, 0.0, 0.4) for name, _, x0, x1 in PINS]
    shapes.append(("pcs_data[9]", 24.0, 24.024, 0.0, 0.4))
    for name, x0, x1, y0, y1 in shapes:
        if name == "serdes_data[1]":
            x0, x1 = x0 + 1.0, x1 + 1.0
        top.shapes(pins).insert(db.DBox(x0, y0, x1, y1))
        top.shapes(labels).insert(db.DText(name, db.DTrans((x0 + x1) / 2, (y0 + y1) / 2)))
    layout.write(path("rx_pma.gds"))

    # netlist, parasitics and constraints
    with open(path("rx_pma.v"), "w") as handle:
        handle.write("module rx_pma (clk, serdes_data, pcs_data, pcs_valid);\n input clk;\n input [1:0] serdes_data;\n"
                     " output [0:0] pcs_data;\n output [0:0] pcs_valid;\nendmodule\n")
    sdc = ["create_clock -name clk -period 941.0000 [get_ports {clk}]", "set_clock_uncertainty -setup 30.0000 clk",
           "set_clock_uncertainty -hold 8.0000 clk"]
    for name in ("serdes_data[0]", "serdes_data[1]"):
        sdc += [f"set_input_delay 380.0000 -clock [get_clocks {{clk}}] -max -add_delay [get_ports {{{name}}}]",
                f"set_input_delay 0.0000 -clock [get_clocks {{clk}}] -min -add_delay [get_ports {{{name}}}]"]
    sdc += ["set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {pcs_data[0]}]",
            "set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {pcs_data[0]}]"]
    for corner in ("slow", "typical", "fast"):
        with open(path(f"rx_pma_{corner}.lib"), "w") as handle:
            handle.write(liberty(corner))
        with open(path(f"rx_pma_{corner}.spef"), "w") as handle:
            handle.write('*SPEF "IEEE 1481-1998"\n*DESIGN "rx_pma"\n')
    for mode in ("func", "shift"):
        with open(path(f"rx_pma_{mode}.sdc"), "w") as handle:
            handle.write("\n".join(sdc) + "\n")

    # pin-order files, the RS-FEC's with its two pins swapped
    with open(path("rx_pma_pins.csv"), "w") as handle:
        handle.write("edge,from_um,to_um,layers,pins\nsouth,0,$width,M5,serdes_data[0:1] pcs_data[0] pcs_valid[0]\n")
    with open(path("rx_pma_serdes_pins.csv"), "w") as handle:
        handle.write("order,pin,layer,x_um\n0,serdes_data[0],M5,2.556\n1,serdes_data[1],M5,3.132\n")
    with open(path("rx_pma_pcs_pins.csv"), "w") as handle:
        handle.write("order,pin,layer,x_um\n0,pcs_valid[0],M5,21.020\n1,pcs_data[0],M5,20.012\n")
    print(f"hand-off case: five faults written to {out}")


if __name__ == "__main__":
    main()
