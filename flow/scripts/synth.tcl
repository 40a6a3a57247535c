# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis with clock gates and scan-ready flops
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set scripts_dir [file dirname [file normalize [info script]]]
set vt_tag      $::env(PRIMARY_VT_TAG)

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------

# The coarse steps of synth are run here one by one so that the memory pass
# gets -nowiden and -nordff, which keep the RTL names of register-array flops.
# Without -nowiden, memory_share joins the parallel reads of an array into
# wide ports, opt_mem_widen folds the words together, and memory_map names
# the flops after the folded word (bit 100 of u_scoreboard.entry_skip[0] for
# entry_skip[25][0]). Without -nordff, memory_dff folds a read pointer
# register into the read port and memory_map builds an unnamed copy of it.
# The list below is synth's own coarse script for these options, in its order,
# with the keep marks described next.
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) -run :coarse

# Flops are marked keep from proc until clock gating, so that opt_merge does
# not join registers with the same inputs: each lane's own copy of the block
# configuration and widths, the bits that repeat in multiples of one width
# (u_packer.step_bits, u_unpacker.next_mult), and prefixes equal to a width
# field. Sign-off's rtl check pairs every RTL register with a netlist flop,
# and a joined register has no partner. memory_map is run here, ahead of
# synth's fine steps, so that the flops of register arrays get the mark too.
yosys proc
setattr -set keep 1 t:\$*dff*
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean
memory_map
setattr -set keep 1 t:\$*dff*

synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# Flop names from the registers they hold
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge -nosdff -nodffe

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The root gates come from the tm_clk_gate wrappers; they must survive as placed
set root_gates [tee -q -s result.string select -list t:ICG*]
if { [llength $root_gates] > 0 } {
  setattr -set keep 1 t:ICG*
}

techmap -map $scripts_dir/enable_reset_map.v t:\$_SDFFE_* t:\$_SDFFCE_*
techmap
opt -nosdff -nodffe

# Keep marks off; unread flops are removed before clock gating
setattr -unset keep t:\$_*DFF*
opt_clean

# Test enable tied low here; scan insertion connects it to scan_en
clockgate -pos ICGx1_ASAP7_75t_$vt_tag ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Flops from the first flavour only; DFFHQx4 has no scan twin and is don't-use
set dff_lib [lsearch -inline -glob $::env(LIB_FILES) *_SEQ_${vt_tag}VT_*]
dfflibmap -liberty $dff_lib {*}$lib_dont_use_args
opt -nosdff -nodffe

setundef -zero

# Combinational mapping to the flavours named in SYNTH_MAP_VT
set map_libs {}
foreach flavour $::env(SYNTH_MAP_VT) {
  foreach lib $::env(LIB_FILES) {
    if { [string match *_${flavour}_* [file tail $lib]] } {
      lappend map_libs -liberty $lib
    }
  }
}
log_cmd abc -script $abc_script {*}$map_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args

set flops  [tee -q -s result.string select -list t:DFF* t:SDF* t:ASYNC*]
set gates  [tee -q -s result.string select -list t:ICG*]
set macros [tee -q -s result.string select -list t:fakeram*]
set cells  [tee -q -s result.string select -list t:*_ASAP7_*]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report "lanes          $::env(LANES)"
puts $report "standard_cells [llength [split [string trim $cells] \n]]"
puts $report "flops          [llength [split [string trim $flops] \n]]"
puts $report "clock_gates    [llength [split [string trim $gates] \n]]"
puts $report "root_gates     [llength [split [string trim $root_gates] \n]]"
puts $report "macros         [llength [split [string trim $macros] \n]]"
close $report

check -assert -mapped

# Scan readiness: every flop has a scan twin (DFFHQN to SDFH), and only the
# reset synchronizers keep an asynchronous reset
set async_flops [tee -q -s result.string select -list t:DFFASR* t:ASYNC*]
foreach flop [split [string trim $async_flops] \n] {
  if { ![string match *.u_rst_sync_* $flop] && ![string match */u_rst_sync_* $flop] } {
    error "flop with an asynchronous reset outside a reset synchronizer: $flop"
  }
}
set no_twin [tee -q -s result.string select -list t:DFFHQx* t:DFFLQx* t:DHL* t:DLL*]
if { [string trim $no_twin] ne "" } {
  error "sequential cells without a scan twin:\n$no_twin"
}

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
