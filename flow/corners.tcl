# timing groups on output pins, which the timer ignores
suppress_message STA 1212

# corner name and process, in pairs; the SRAM has one view, read into every corner
proc read_corners {corners} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach flavour {L R SL} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_${date}.lib*]
      }
    }
    read_liberty -corner $corner $library_dir/fakeram_256x128.lib
  }
}
