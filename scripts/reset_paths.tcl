# ----------------------------------------------------------------------------
# reset_paths.tcl -- slack of the paths into the core reset end flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib corners.tcl]
read_corner_views {ss ff}
read_db $env(PATH_DB)
read_spef -corner ss $env(PATH_SPEF)
read_spef -corner ff $env(PATH_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach flop {reset_top_n reset_factor_n {reset_bank_n[0]} {reset_bank_n[1]} {reset_bank_n[2]} {reset_bank_n[3]}} {
  set pin [get_pins "${flop}\$_DFF_P_/D"]
  foreach {corner side} {ss max ff min} {
    foreach path [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 4 -endpoint_path_count 4] {
      puts [format "path %s %s %s slack %.1f start %s" $flop $corner $side [expr {[get_property $path slack]*1.0}] [get_full_name [get_property $path startpoint]]]
    }
  }
}
