# timing, clock and size figures of a stage, on the parasitics already set
proc report_stage {stage} {
  set reports $::env(FLOW_BUILD)/reports
  file mkdir $reports
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]

  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew -setup -scenes slow -digits 1 > $reports/${stage}_clock.rpt
  report_clock_skew -hold -scenes fast -digits 1 >> $reports/${stage}_clock.rpt
  report_clock_latency -scenes slow -digits 1 >> $reports/${stage}_clock.rpt

  # worst hold at the SRAM inputs
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "direction == input"]
  set sram_hold INF
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($sram_hold eq "INF" || $slack < $sram_hold)} {
      set sram_hold $slack
    }
  }

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }

  puts [format "%s: setup WNS %s TNS %s ps at SS, hold %s ps at FF, SRAM input hold %s ps, %d cells" $stage \
    [sta::format_time [sta::worst_slack_scene $slow max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] \
    [sta::format_time [sta::worst_slack_scene $fast min] 1] $sram_hold $cells]
  set clock_report [open $reports/${stage}_clock.rpt]
  puts [read $clock_report]
  close $clock_report

  # The skew report above counts the clock gates' own pins, which sit near the root. The spread of arrivals over
  # the registers and SRAMs is the figure that the core-domain skew target means.
  foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s: %s arrival at %d register pins %.1f to %.1f ps, mean %.1f, spread %.1f" $stage $clock \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# With FLOW_CHECKPOINTS set, a stage writes its design as DEF, its global routing guides where they exist, and its
# worst slacks at full precision after each step that changes the design, so that two runs of the stage from one
# input can be compared step by step (scripts/repeat_stage.sh). Without it, nothing is written.
proc stage_checkpoint {tag {guides 0}} {
  if {![info exists ::env(FLOW_CHECKPOINTS)]} {
    return
  }
  set dir $::env(FLOW_CHECKPOINTS)
  file mkdir $dir
  set name [format "%02d_%s" [incr ::stage_checkpoint_count] $tag]
  write_def $dir/$name.def
  if {$guides} {
    write_guides $dir/$name.guide
  }
  set file [open $dir/$name.timing w]
  foreach scene {slow fast} {
    foreach side {max min} {
      puts $file "$scene $side [sta::worst_slack_scene [sta::find_scene $scene] $side]\
        [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]"
    }
  }
  close $file
}
