#!/usr/bin/env perl
# ============================================================================
# tb_health_monitor_faults.pl   Planted faults in a health monitor copy
# ============================================================================
#
# Usage: tb_health_monitor_faults.pl SOURCE OUTPUT   writes the planted copy
#        tb_health_monitor_faults.pl --list          fault, check, description
#
# Every fault is selected at run time with +plant=N, so one build serves all.
# An edit that does not match its line exactly once stops the script, which
# keeps a renamed or rewritten line from leaving a fault silently unplanted.

use strict;
use warnings;

# ----------------------------------------------------------------------------
# Faults: number, error line that must appear after ERROR, description
# ----------------------------------------------------------------------------

my @faults = (
  [1,  'O:',                'ones counted from the partner word'],
  [2,  'R:',                'first transition of a block taken against itself'],
  [3,  'A:',                'even m partnered with b(m + 1, p)'],
  [4,  'A:',                'odd m partnered with b(m - 1, p - 1)'],
  [5,  'L:',                'run not saturated at 65,535'],
  [6,  'flags:',            'stuck flag at L > U'],
  [7,  'O:',                'rising edge taken one phase late'],
  [8,  'flags:',            'U not clamped to 16'],
  [9,  'flags:',            'd not clamped to 8'],
  [10, 'flags:',            'c of 0 not clamped to 1'],
  [11, 'HEALTH_MAP:',       'map number of the new period published'],
  [12, 'HEALTH_SUMMARY:',   'summary map number of the new period'],
  [13, 'header_word:',      'header word without the enable at its end'],
  [14, 'published:',        'pulse on every map start'],
  [15, 'published:',        'hold taken one cycle late'],
  [16, 'published:',        'publication without the enable at its end'],
  [17, '[A-Za-z0-9 ]+: .*set of map -1:', 'read set kept through the front-end reset'],
  [18, 'figure 7:',         'figure 7 read as a count'],
  [19, 'outside:',          'other addresses read the stuck word'],
  [20, 'stuck word:',       'stuck word halves swapped'],
  [21, 'density word:',     'density word from the copy flags'],
  [22, 'copy word:',        'copy word high half from the low half'],
  [23, 'E[01]:',            'exponent from bit 28, E = 2^27 read as 0'],
  [24, 'E1:',               'band 1 without its Q square'],
  [25, 'E0:',               'band 0 word of unit 3 replaced by the last'],
  [26, '(O|R|A|L|E0|E1|flags):', 'sets swapped at a map start under the hold'],
);

# ----------------------------------------------------------------------------
# Edits per file: exact text and its planted form
# ----------------------------------------------------------------------------

my %edits = (
  'pdm_health.sv' => [
    ["ones_1        <= 5'(\$countones(bits));",
     "ones_1        <= 5'(\$countones(plant == 1 ? partner : bits));"],
    ["transitions_1 <= 5'(\$countones(bits ^ {bits[14:0], previous}));",
     "transitions_1 <= 5'(\$countones(bits ^ {bits[14:0], plant == 2 ? bits[0] : previous}));"],
    ["assign partner  = mic[1][0] ? even_bits : {odd_bits[14:0], odd_prev};",
     "assign partner  = mic[1][0] ? (plant == 4 ? {even_bits[14:0], even_prev} : even_bits)\n" .
     "                            : (plant == 3 ? odd_bits : {odd_bits[14:0], odd_prev});"],
    ["carried_3     <= carried_sum[16] ? 16'hffff : carried_sum[15:0];",
     "carried_3     <= (carried_sum[16] && plant != 5) ? 16'hffff : carried_sum[15:0];"],
    ["assign stuck       = new_longest >= run_limit;",
     "assign stuck       = plant == 6 ? new_longest > run_limit : new_longest >= run_limit;"],
    ["if (phase == rise_phase)",
     "if (phase == rise_phase + (plant == 7 ? 4'd1 : 4'd0))"],
  ],
  'health_monitor.sv' => [
    ["run_limit     <= (limits[31:16] < 16'd16) ? 16'd16 : limits[31:16];",
     "run_limit     <= (limits[31:16] < 16'd16 && plant != 8) ? 16'd16 : limits[31:16];"],
    ["(limits[3:0] > 4'd8) ? 4'd8",
     "(limits[3:0] > 4'd8 && plant != 9) ? 4'd8"],
    ["(limits[11:8] == 4'd0) ? 4'd1",
     "(limits[11:8] == 4'd0 && plant != 10) ? 4'd1"],
    ["read_map      <= period_map;",
     "read_map      <= plant == 11 ? map_number : period_map;"],
    ["assign summary = {period_map[7:0],",
     "assign summary = {plant == 12 ? map_number[7:0] : period_map[7:0],"],
    ["assign header_word = (period_counted && enable) ? summary : 32'd0;",
     "assign header_word = (period_counted && (enable || plant == 13)) ? summary : 32'd0;"],
    ["published <= publish;",
     "published <= plant == 14 ? map_start : publish;"],
    ["assign publish     = map_start && period_counted && enable && !hold;",
     "assign publish     = map_start && period_counted && (enable || plant == 16)\n" .
     "                     && !(plant == 15 ? hold_late : hold);"],
    ["any_published  <= 1'b0;",
     "any_published  <= plant == 17 ? any_published : 1'b0;"],
    ["default:          read_source <= READ_NONE;",
     "default:          read_source <= plant == 18 ? READ_COUNT : READ_NONE;"],
    ["default:  register_value <= '0;",
     "default:  register_value <= plant == 19 ? read_stuck[31:0] : '0;"],
    ["16'h004c: register_value <= read_stuck[31:0];",
     "16'h004c: register_value <= plant == 20 ? read_stuck[63:32] : read_stuck[31:0];"],
    ["16'h004e: register_value <= read_density[31:0];",
     "16'h004e: register_value <= plant == 21 ? read_copy[31:0] : read_density[31:0];"],
    ["16'h0051: register_value <= read_copy[63:32];",
     "16'h0051: register_value <= plant == 22 ? read_copy[31:0] : read_copy[63:32];"],
    ["      if (publish) begin\n        read_set      <= write_set;\n        write_set     <= read_set;\n",
     "      if (plant == 26 && map_start && period_counted && enable && hold) begin\n" .
     "        read_set  <= write_set;\n        write_set <= read_set;\n      end\n" .
     "      if (publish) begin\n        read_set      <= write_set;\n        write_set     <= read_set;\n"],
  ],
  'level_monitor.sv' => [
    ["      if (total_next[i])",
     "      if (total_next[i] && !(plant == 23 && i == 27))"],
    ["power <= {1'b0, square_i} + {1'b0, product[31:0]};",
     "power <= {1'b0, square_i} + ((plant == 24 && token[3].band) ? 33'd0 : {1'b0, product[31:0]});"],
    ["      if (ring_valid[unit])\n        arrived <=",
     "      if (ring_valid[unit] && !(plant == 25 && unit == 3 && !ring_band[unit]))\n        arrived <="],
  ],
);

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if (@ARGV == 1 && $ARGV[0] eq '--list') {
  printf "%d\t%s\t%s\n", @$_ for @faults;
  exit 0;
}
die "usage: $0 SOURCE OUTPUT | --list\n" unless @ARGV == 2;

my ($source, $output) = @ARGV;
my ($name) = $source =~ m{([^/]+)$};
die "$name: no planted faults for this file\n" unless exists $edits{$name};

open my $in, '<', $source or die "$source: $!\n";
my $text = do { local $/; <$in> };
close $in;

for my $edit (@{$edits{$name}}) {
  my ($from, $to) = @$edit;
  my $count = () = $text =~ /\Q$from\E/g;
  die "$name: '$from' found $count times, expected once\n" unless $count == 1;
  $text =~ s/\Q$from\E/$to/;
}

# The selector goes in after the port list, with the late hold where it is used
my $declarations = "\n  int plant;\n\n  initial if (!\$value\$plusargs(\"plant=%d\", plant)) plant = 0;\n";
$declarations .= "\n  logic hold_late;\n\n  always_ff \@(posedge clk_fe) hold_late <= hold;\n"
  if $name eq 'health_monitor.sv';
$text =~ s/^\);\n/);\n$declarations/m or die "$name: end of the port list not found\n";

open my $out, '>', $output or die "$output: $!\n";
print $out $text;
close $out;
