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

# Every unit that the floor plan places by instance path is optimised as a
# unit of its own and flattened after mapping, so that its cells carry its
# path and no cell of one unit is named after a net of another. read_slang
# gives each instance a module of its own (async_fifo$acam_top.host_fifo),
# so the three placed FIFOs are kept by module name.
set kept_units {
    front_end*  fe_unit*  fe_timing*  lane*  map_store*  health_monitor*  reg_file*  sdram_ctrl*
    video_port*  async_fifo$acam_top.capture_fifo  async_fifo$acam_top.host_fifo
    async_fifo$acam_top.map_fifo
}
yosys setattr -mod -set keep_hierarchy 1 {*}$kept_units
yosys synth_ecp5 -top $top -nowidelut
yosys setattr -mod -unset keep_hierarchy *
yosys flatten -noscopeinfo
yosys delete t:\$scopeinfo
yosys opt_clean
yosys write_json $json_out
yosys tee -o $stat_out stat
