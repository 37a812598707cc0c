// =============================================================================
// ossipee_ram_probe.sv    Line RAM operations seen at the macro pins
// =============================================================================

`timescale 1ns / 1ps

package ossipee_ram_probe_pkg;

  localparam int LINE_RAMS = 4;

  // Pins of every RAM selected at the current edge, taken and cleared by the
  // testbench at the falling edge
  bit         ram_selected [LINE_RAMS];
  logic       ram_select   [LINE_RAMS];
  logic       ram_write    [LINE_RAMS];
  logic       ram_read     [LINE_RAMS];
  logic [8:0] ram_address  [LINE_RAMS];

  // Probes bound at elaboration, by RAM index
  int         ram_probes   [LINE_RAMS];
  int         ram_strays = 0;

  function automatic void note_operation(int ram, logic select, logic write, logic read, logic [8:0] address);
    if (ram < 0 || ram >= LINE_RAMS)
      return;
    ram_selected[ram] = 1'b1;
    ram_select[ram]   = select;
    ram_write[ram]    = write;
    ram_read[ram]     = read;
    ram_address[ram]  = address;
  endfunction

  function automatic void clear_operations();
    for (int ram = 0; ram < LINE_RAMS; ram++) begin
      ram_selected[ram] = 1'b0;
      ram_select[ram]   = 1'b0;
      ram_write[ram]    = 1'b0;
      ram_read[ram]     = 1'b0;
      ram_address[ram]  = '0;
    end
  endfunction

  // The RAM index is that of the generate block g_ram[i], whose name the RTL
  // and every netlist keep, escaped or not
  function automatic int index_from_path(string path);
    string key;
    int    digit;
    key = "g_ram[";
    for (int at = 0; at + key.len() + 1 < path.len(); at++)
      if (path.substr(at, at + key.len() - 1) == key && path[at + key.len() + 1] == "]") begin
        digit = int'(path[at + key.len()]) - int'("0");
        if (digit >= 0 && digit < LINE_RAMS)
          return digit;
      end
    return -1;
  endfunction

endpackage

module ossipee_ram_probe (
  input wire       clock,
  input wire       select,
  input wire       write,
  input wire       read,
  input wire [8:0] address
);

  import ossipee_ram_probe_pkg::*;

  int ram = -1;

  initial begin
    ram = index_from_path($sformatf("%m"));
    if (ram < 0)
      ram_strays++;
    else
      ram_probes[ram]++;
  end

  // A select that is not a clean low is noted, so that an unknown is reported
  always @(posedge clock)
    if (select !== 1'b0)
      note_operation(ram, select, write, read, address);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist ossipee_ram_probe u_ram_probe (
  .clock   (A_CLK),
  .select  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);
