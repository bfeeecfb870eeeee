# Power check folder of one SRAM without its view

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
foreach folder {layout parasitics power activity} {
  file mkdir $out/$folder
}

# Write a netlist of the SRAM alone and lay it out
set netlist [open $out/layout/sram_only.v w]
puts $netlist "module sram_only (clk);\n  input clk;\n  fakeregfile_128x64 u_sram (.rclk(clk), .wclk(clk));\nendmodule"
close $netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $out/layout/sram_only.v
link_design sram_only
write_db $out/layout/final.odb

# Leave every other input empty, since the trace must fail before it reads them.
foreach path {parasitics/TT.spef power/ports.sdc activity/activity.tcl report.json} {
  close [open $out/$path w]
}
puts "power trace case: wrote $out"
