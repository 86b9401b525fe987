# Synthesis for yosys -c, run from the repository root

yosys -import

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/defaults.tcl
source flow/$level/config.tcl

# liberty
# ABC reads no gzipped Liberty, so the combinational views are unpacked into the build folder.
set seq_libs {}
set comb_libs {}
foreach vt $vt_list {
  lappend seq_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    set packed [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]] 0]
    set lib $build/lib/[file rootname [file tail $packed]]
    if {![file exists $lib]} {
      file mkdir $build/lib
      exec gzip -dc $packed > $lib
    }
    lappend comb_libs $lib
  }
}
foreach lib [concat $seq_libs $comb_libs $macro_libs] {
  read_liberty -lib $lib
}

# design
# read_slang flattens what it elaborates, so each black box is elaborated alone from its own RTL and
# emptied first. The level's read then finds it as a module and leaves its instances.
foreach module $synth_blackboxes {
  read_slang -D SYNTHESIS --top $module {*}$::env(FLOW_BLACKBOX_RTL)
  blackbox $module
}
read_slang -D SYNTHESIS --top $top {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# registers that the RTL repeats on purpose, each beside the cell it feeds, kept apart from the
# merge of equal registers (a level lists their output wires in synth_keep_registers)
if {[info exists synth_keep_registers]} {
  foreach pattern $synth_keep_registers {
    setattr -set keep 1 w:$pattern %ci1 c:* %i
  }
}

# coarse
synth -flatten -top $top -run :fine

# clock gates
# SE is tied low here and connected to scan_en when the flops are swapped for scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# fine
synth -top $top -run fine:check -noabc
opt_clean -purge

# register names
# Split buses and name each flop after its output, so that flop names survive into the netlist.
# Tcl has its own rename, hence the explicit yosys prefix.
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use
opt

# logic
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
# ABC maps to the first Vt alone, the base Vt. Offered all three it chose by its own area and delay
# view and left three quarters of the tile in RVT, so the other Vts are left to timing repair, which
# swaps cells by slack.
set libs {}
foreach lib [concat [lsearch -all -inline $comb_libs *_[lindex $vt_list 0]VT_*] [lindex $seq_libs 0]] {
  lappend libs -liberty $lib
}
abc {*}$libs {*}$dont_use -D $clock_period_ps -constr $constraints
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $vt_list 0] H -locell TIELOx1_ASAP7_75t_[lindex $vt_list 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_list 0] A Y
splitnets
opt_clean -purge

# checks and reports
check -assert -mapped
set libs {}
foreach lib [concat $comb_libs $seq_libs] {
  lappend libs -liberty $lib
}
tee -o $build/1_synth.stat stat {*}$libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
