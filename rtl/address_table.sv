// Address table
module address_table
  import gaultheria_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic write_valid,
  input logic [8:0] write_id,
  input logic [ADDR_BITS-1:0] write_addr,
  input logic [3:0] write_opcode,
  input logic [5:0] write_agent,

  input logic read_valid,
  input logic [8:0] read_id,
  output logic [ADDR_BITS-1:0] read_addr,
  output logic [3:0] read_opcode,
  output logic [5:0] read_agent
);

  localparam int MACROS = 4;

  logic [63:0] write_word;
  logic [MACROS-1:0][63:0] read_word;
  logic [1:0] read_macro;
  logic [63:0] read_selected;

  assign write_word = {8'd0, write_opcode, write_agent, write_addr};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    table_ram u_ram (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .read_enable(read_valid && read_id[8:7] == 2'(macro)),
      .read_row(read_id[6:0]),
      .read_data(read_word[macro]),
      .write_enable(write_valid && write_id[8:7] == 2'(macro)),
      .write_row(write_id[6:0]),
      .write_data(write_word)
    );
  end

  // select the macro read on the last edge
  always_ff @(posedge clk) begin
    read_macro <= read_id[8:7];
  end

  assign read_selected = read_word[read_macro];
  assign read_opcode = read_selected[55:52];
  assign read_agent = read_selected[51:46];
  assign read_addr = read_selected[45:0];

endmodule
