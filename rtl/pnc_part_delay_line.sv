// Delay line of one subband: symbol pairs with even parity in a single-port macro.
module pnc_part_delay_line
  import pnc_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [SYMBOL_WIDTH-1:0] symbol,          // stage 2
  input  logic                    write_cycle,
  input  logic [7:0]              memory_address,
  output logic [SYMBOL_WIDTH-1:0] delayed_symbol,  // stage 200
  output logic                    mismatch         // stage 200
);

  localparam int ENTRY_WIDTH = SYMBOL_WIDTH + 1;

  // PAIR ASSEMBLY
  // The word written at edge w holds the symbols sampled at w - 3 and w - 2.
  logic [ENTRY_WIDTH-1:0] earlier_entry;  // stage 3

  always_ff @(posedge clk) begin
    earlier_entry <= {^symbol, symbol};
  end

  // MEMORY
  logic [2*ENTRY_WIDTH-1:0] memory_data;

  pnc_sram_256x34 u_memory (
    .clk        (clk),
    .enable     (1'b1),
    .write      (write_cycle),
    .address    (memory_address),
    .write_data ({^symbol, symbol, earlier_entry}),
    .read_data  (memory_data)
  );

  // READ REGISTER
  // The macro's read data changes after every edge, the write edges included,
  // so it is taken only at the write edge that follows a read.
  logic                     read_clk;
  logic [2*ENTRY_WIDTH-1:0] read_word;

  pnc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (write_cycle),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= memory_data;
  end

  // SYMBOL SELECT AND PARITY CHECK
  logic [ENTRY_WIDTH-1:0] selected_entry;

  assign selected_entry = write_cycle ? read_word[2*ENTRY_WIDTH-1:ENTRY_WIDTH] : read_word[ENTRY_WIDTH-1:0];

  always_ff @(posedge clk) begin
    delayed_symbol <= selected_entry[SYMBOL_WIDTH-1:0];
    mismatch <= ^selected_entry;
  end

endmodule
