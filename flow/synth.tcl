# ============================================================================
# synth.tcl   Yosys synthesis of the whole image for ECP5
# ============================================================================
# Usage: yosys -c flow/synth.tcl -- <file list> <top> <json out> <stat out>

yosys -import

set file_list [lindex $argv 0]
set top       [lindex $argv 1]
set json_out  [lindex $argv 2]
set stat_out  [lindex $argv 3]

set handle [open $file_list r]
set sources [split [string trim [read $handle]] "\n"]
close $handle

# ============================================================================
# Read
# ============================================================================

yosys read_slang --best-effort-hierarchy --empty-blackboxes -D SYNTHESIS -I rtl/generated flow/ecp5_cells.sv {*}$sources --top $top

# ============================================================================
# Synthesize
# ============================================================================

# The health monitor and the register file are optimised as units of their
# own and flattened after mapping, so that every cell of theirs carries its
# unit's name for the floor plan and no logic of one is named after a net
# of the other
yosys setattr -mod -set keep_hierarchy 1 health_monitor* reg_file*
yosys synth_ecp5 -top $top -nowidelut
yosys setattr -mod -unset keep_hierarchy *
yosys flatten -noscopeinfo
yosys delete t:\$scopeinfo
yosys opt_clean
yosys write_json $json_out
yosys tee -o $stat_out stat
