// Register file clock activity
`ifndef REGFILE_DUT
`define REGFILE_DUT gaultheria_src_tb.dut
`endif

`define REGFILE_TAP(index, path) \
  assign reset[index] = `REGFILE_DUT.path.rst; \
  assign scan[index] = `REGFILE_DUT.path.scan_en; \
  assign read_enable[index] = `REGFILE_DUT.path.read_enable; \
  assign write_enable[index] = `REGFILE_DUT.path.write_enable; \
  assign read_clock[index] = `REGFILE_DUT.path.u_macro.rclk; \
  assign write_clock[index] = `REGFILE_DUT.path.u_macro.wclk; \
  initial name[index] = `"path`";

module regfile_activity;

  localparam int MACROS = 12;

  logic clock;
  logic [MACROS-1:0] reset;
  logic [MACROS-1:0] scan;
  logic [MACROS-1:0] read_enable;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] read_clock;
  logic [MACROS-1:0] write_clock;
  string name [MACROS];

  longint cycles = 0;
  longint read_open [MACROS];
  longint read_open_reset [MACROS];
  longint write_open [MACROS];
  longint write_open_reset [MACROS];
  longint scan_open [MACROS];
  longint read_edges [MACROS];
  longint write_edges [MACROS];

  assign clock = `REGFILE_DUT.core_clk;

  // tap the record macros of the vote banks
  `REGFILE_TAP(0, g_bank[0].u_bank.u_records)
  `REGFILE_TAP(1, g_bank[1].u_bank.u_records)
  `REGFILE_TAP(2, g_bank[2].u_bank.u_records)
  `REGFILE_TAP(3, g_bank[3].u_bank.u_records)
  `REGFILE_TAP(4, g_bank[4].u_bank.u_records)
  `REGFILE_TAP(5, g_bank[5].u_bank.u_records)
  `REGFILE_TAP(6, g_bank[6].u_bank.u_records)
  `REGFILE_TAP(7, g_bank[7].u_bank.u_records)

  // tap the address table macros
  `REGFILE_TAP(8, u_table.g_macro[0].u_ram)
  `REGFILE_TAP(9, u_table.g_macro[1].u_ram)
  `REGFILE_TAP(10, u_table.g_macro[2].u_ram)
  `REGFILE_TAP(11, u_table.g_macro[3].u_ram)

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      read_open[m] = 0;
      read_open_reset[m] = 0;
      write_open[m] = 0;
      write_open_reset[m] = 0;
      scan_open[m] = 0;
      read_edges[m] = 0;
      write_edges[m] = 0;
    end
  end

  // Sample the enables on the core edge, where the gate's latch has just
  // closed on them.
  always @(posedge clock) begin
    cycles++;
    for (int m = 0; m < MACROS; m++) begin
      if (read_enable[m])
        read_open[m]++;
      if (read_enable[m] || reset[m])
        read_open_reset[m]++;
      if (write_enable[m])
        write_open[m]++;
      if (write_enable[m] || reset[m])
        write_open_reset[m]++;
      if (scan[m])
        scan_open[m]++;
    end
  end

  // count the edges that reach the macro pins
  for (genvar m = 0; m < MACROS; m++) begin : g_pins
    always @(posedge read_clock[m])
      read_edges[m]++;
    always @(posedge write_clock[m])
      write_edges[m]++;
  end

  final begin
    for (int m = 0; m < MACROS; m++) begin
      $display("REGFILE %s %0d %0d %0d %0d %0d %0d %0d %0d", name[m], cycles, read_open[m], read_open_reset[m],
               write_open[m], write_open_reset[m], scan_open[m], read_edges[m], write_edges[m]);
    end
  end

endmodule
