# timing groups on output pins, which the timer ignores
suppress_message STA 1212

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
