yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out build/tgen
file mkdir $out/reports

# slow corner, three threshold flavours, flops from the first
set flavours {LVT RVT SLVT}
set cell_libs {}
foreach vt $flavours {
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

# cells that mapping must not pick
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan step and the wrapper
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# one parser thread: with several, the heap's layout, and with it the netlist, changes from run to run
# (runs/synthesis-repeatability.rst; scripts/synth_fixed.sh fixes the rest of the process's environment)
read_slang --threads 1 -D SYNTHESIS --ignore-assertions --top tgen {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top tgen

# registers whose output the RTL marks keep, the copies of a broadcast, stay apart through the merging passes
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] c:* %i

synth -flatten -top tgen -run :fine
synth -top tgen -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# flops take the name of the register they hold, so that equivalence matches them by name
splitnets
yosys rename -wire t:*DFF*
opt -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -D 1176 -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/reports/synth_check.txt check
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
