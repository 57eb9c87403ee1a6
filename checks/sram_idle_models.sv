// SRAM macro models whose read data lasts only the cycle after an access.
module sram_idle_model #(
  parameter int WORDS = 256,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     free_clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] mem [WORDS];
  logic [BITS-1:0] read_word;
  logic            accessed;      // ce_in at the last edge of the free clock
  longint          reads = 0;
  longint          writes = 0;
  longint          idle_cycles = 0;

  // MACRO
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      read_word <= mem[addr_in];
    end else begin
      read_word <= 'x;
    end
  end

  // IDLE CYCLES
  always_ff @(posedge free_clk) begin
    accessed <= ce_in;
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      writes <= writes + 1;
    end else if (ce_in === 1'b1) begin
      reads <= reads + 1;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
  end

  assign rd_out = accessed === 1'b1 ? read_word : 'x;

  final begin
    $display("SRAM IDLE %m reads %0d writes %0d idle %0d", reads, writes, idle_cycles);
  end

endmodule

// MACROS
// The free clock is the wrapper's own clk, taken by an upward name
// reference to the wrapper module (IEEE 1800-2017, 23.8). The wrappers stay
// as they are, and the simulator, Verilator and Icarus all accept it.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  sram_idle_model #(.WORDS(256), .BITS(64)) u_model (
    .clk      (clk),
    .free_clk (mcw_sram_256x64.clk),
    .ce_in    (ce_in),
    .we_in    (we_in),
    .addr_in  (addr_in),
    .wd_in    (wd_in),
    .rd_out   (rd_out)
  );

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  sram_idle_model #(.WORDS(256), .BITS(32)) u_model (
    .clk      (clk),
    .free_clk (mcw_sram_256x32.clk),
    .ce_in    (ce_in),
    .we_in    (we_in),
    .addr_in  (addr_in),
    .wd_in    (wd_in),
    .rd_out   (rd_out)
  );

endmodule

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  sram_idle_model #(.WORDS(2048), .BITS(39)) u_model (
    .clk      (clk),
    .free_clk (mcw_sram_2048x39.clk),
    .ce_in    (ce_in),
    .we_in    (we_in),
    .addr_in  (addr_in),
    .wd_in    (wd_in),
    .rd_out   (rd_out)
  );

endmodule
