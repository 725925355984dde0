# Synthesis of organza_psl at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc
set rtl [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 8

# Libraries: LVT, RVT and SLVT at SS, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Every flop must have a scan twin (SDFH), so only DFFHQN and the reset
# synchronizers' DFFASRHQN stay; the scan flops come in at layout.
set_dont_use {DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names and polarity for the equivalence check and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Arrays become plain registers, named as the reference of the equivalence
# check names them.
# A level's defines (PSL_LANES) come from its design file through RTL_DEFINES
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top organza_psl -arrays registers {*}$defines $rtl
link_design organza_psl
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/organza_psl.v
write_register_record $out_dir/registers.tsv
