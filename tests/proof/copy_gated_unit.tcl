# Writes a faulty copy of a gated unit for the proof's failing cases. Every block of lines that is
# replaced must appear exactly once in rtl/, so a change to the RTL stops the copy instead of
# leaving the fault out.
lassign $argv unit variant output

set late_ahb_slave "  logic                 late_enable;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      late_enable <= 1'b0;
    end else begin
      late_enable <= phase_write & (address == ADDRESS_WINDOW\[11:2\]);
    end
  end

"

set late_config_cdc "  logic           late_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_enable <= 1'b0;
    end else begin
      late_enable <= adopt;
    end
  end

"

set late_status_cdc "  logic        late_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_enable <= 1'b0;
    end else begin
      late_enable <= take_snapshot;
    end
  end

"

set changes [dict create]

# layer 5 of the x_layer staging words misses its write
dict set changes ahb_slave missed [list \
  "      .enable     (phase_write & x_layer_selected & (layer == 3'(l)))," \
  "      .enable     (phase_write & x_layer_selected & (layer == 3'(l)) & (l != 5)),"]

# the window staging word is clocked one cycle after its write
dict set changes ahb_slave late [list \
  "  clock_gate u_window_gate (\n    .clk        (hclk),\n    .enable     (phase_write & (address == ADDRESS_WINDOW\[11:2\]))," \
  "${late_ahb_slave}  clock_gate u_window_gate (\n    .clk        (hclk),\n    .enable     (late_enable),"]

# layer 7 of the y_offset copy in force misses the adopt
dict set changes config_cdc missed [list \
  "    clock_gate u_y_offset_gate (\n      .clk        (clk),\n      .enable     (adopt)," \
  "    clock_gate u_y_offset_gate (\n      .clk        (clk),\n      .enable     (adopt & (l != 7)),"]

# the slope copy in force is clocked one cycle after the adopt
dict set changes config_cdc late [list \
  "  clock_gate u_cfg_slope_gate (\n    .clk        (clk),\n    .enable     (adopt)," \
  "${late_config_cdc}  clock_gate u_cfg_slope_gate (\n    .clk        (clk),\n    .enable     (late_enable),"]

# the overflow counter misses the point overflows
dict set changes status_cdc missed [list \
  "    .enable     ((|count_overflow_wire) | count_overflow_point)," \
  "    .enable     (|count_overflow_wire),"]

# the snapshot is clocked one cycle after it is taken
dict set changes status_cdc late [list \
  "  for (genvar g = 0; g < 7; g++) begin : gen_snapshot_gate\n    clock_gate u_gate (\n      .clk        (clk),\n      .enable     (take_snapshot)," \
  "${late_status_cdc}  for (genvar g = 0; g < 7; g++) begin : gen_snapshot_gate\n    clock_gate u_gate (\n      .clk        (clk),\n      .enable     (late_enable),"]

if {![dict exists $changes $unit $variant]} {
  puts stderr "no variant $variant of $unit"
  exit 1
}

set source rtl/$unit.sv
set file [open $source]
set text "\n[read $file]"
close $file

foreach {old new} [dict get $changes $unit $variant] {
  set start [string first "\n$old\n" $text]
  if {$start < 0 || [string first "\n$old\n" $text [expr {$start + 1}]] >= 0} {
    puts stderr "$source: the lines to replace are not there exactly once:\n$old"
    exit 1
  }
  set text [string replace $text [expr {$start + 1}] [expr {$start + [string length $old]}] $new]
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [string range $text 1 end]
close $file
