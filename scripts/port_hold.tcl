# Hold at FF of the paths from every input port, with the port budgets read as sign-off reads them
#
# DATABASE   final database
# SDC_FUNC   constraint file that sign-off reads (constraints/func.sdc)
# REPORT     report to write

set input_database $::env(DATABASE)
set library_corners {fast}
source [file dirname [info script]]/../layout/platform.tcl

# Routed parasitics before the constraints
# The input budgets count from the clock arrival of one register, the one
# nearest the mean arrival when the constraints are read. The layout's
# stages read them before extraction and with both corners loaded, so their
# register is picked on estimated arrivals and by its worse corner, and its
# extracted arrival at FF can come some ps later than that of sign-off's
# register, which is picked at FF alone on extracted parasitics. Here the
# order is sign-off's.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Reference registers
set report [open $::env(REPORT) w]
puts $report "Hold at FF in func of the paths from the input ports (ps)"
foreach clock {clk clk_lite} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "port_hold: $clock has no reference register"
  }
  set pin [lindex $words [expr {$index + 1}]]
  sta::with_output_to_variable text { report_arrival -digits 1 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "port_hold: no arrival of $clock at [get_full_name $pin]"
  }
  puts $report [format "reference of %-8s %s, arrival %.1f to %.1f, mean %.1f" $clock [get_full_name $pin] \
    $early $late [mean_clock_arrival $clock]]
}

# Least slack by edge
puts $report [format "%-8s %6s %8s  %s" edge ends least "start and end"]
foreach {edge pattern} {west frag_* east m_axi_* north s_axil_* south {scan_* lite_phase}} {
  set ports [get_ports $pattern -filter "direction == input"]
  set ends 0
  set worst ""
  foreach port $ports {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      incr ends
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    error "port_hold: no timed hold path from the $edge inputs"
  }
  puts $report [format "%-8s %6d %8.1f  %s to %s" $edge $ends [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $report
