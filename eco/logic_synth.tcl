yosys -import

# The ECO's logic in the top's first threshold, at the slow corner, with the flow's unused cells
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(ECO_LOGIC_NETLIST)
set libraries [lmap group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  string cat [file dirname $output]/asap7sc7p5t_$group.lib
}]
set sequential $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach library $libraries {
  exec gzip -dc $library_dir/[file tail $library].gz > $library
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

# The read path's last gates are instantiated in the source
foreach group {AO_SLVT_SS_nldm_211120 SIMPLE_SLVT_SS_nldm_211120} {
  set library [file dirname $output]/asap7sc7p5t_$group.lib
  exec gzip -dc $library_dir/[file tail $library].gz > $library
  read_liberty -lib $library
}
read_verilog -sv eco/stream_errors_logic.sv
synth -top stream_errors_logic -flatten
yosys rename -wire t:*DFF*
dfflibmap -liberty $sequential {*}$dont_use
opt
set liberty {}
foreach library $libraries {
  lappend liberty -liberty $library
}
abc -D 888 {*}$liberty {*}$dont_use
splitnets
opt_clean -purge
stat
write_verilog -noattr -noexpr -nohex -nodec $output
