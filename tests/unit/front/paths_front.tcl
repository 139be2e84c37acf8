# ----------------------------------------------------------------------------
# paths_front.tcl -- register paths of a mapped front unit at SS
# ----------------------------------------------------------------------------

# Run with openroad -exit on a netlist from size_front.sh. Ideal clocks, no
# wires and no buffering, so nets of high fanout dominate the worst paths. Each
# endpoint's worst path is printed with its cell count and largest fanout.
# Environment: FRONT_LIB (liberty folder), FRONT_NETLIST, FRONT_TOP, KIT_LEF.

set lib $env(FRONT_LIB)
read_lef $env(KIT_LEF)/asap7_tech_1x_201209.lef
read_lef $env(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
foreach name {SIMPLE AO OA INVBUF SEQ} {
  read_liberty $lib/$name.lib
}
read_verilog $env(FRONT_NETLIST)
link_design $env(FRONT_TOP)

create_clock -name clk -period 1204.8 [get_ports clk]
set_clock_uncertainty 36 [get_clocks clk]

set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set points [get_property $path points]
  set fanout 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output"} {
      set loads [llength [get_pins -of_objects [get_net -of_objects $pin] -filter "direction==input"]]
      if {$loads > $fanout} {
        set fanout $loads
      }
    }
  }
  set cells [expr {([llength $points] - 2) / 2}]
  puts [format "PATH %6.0f cells %2d fanout %4d %s" [get_property $path slack] $cells $fanout \
          [get_full_name [get_property $path endpoint]]]
}
exit
