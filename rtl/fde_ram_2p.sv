// Two-port register-file wrapper with registered inputs and read data
module fde_ram_2p
  import fde_pkg::*;
#(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [2*SAMPLE_BITS-1:0] write_data,
  output logic [2*SAMPLE_BITS-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int MACRO_BITS = (DEPTH == 32) ? 46 : 64;
  localparam int DATA_BITS = 2 * SAMPLE_BITS;

  logic [ADDRESS_BITS-1:0] read_address_q;
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [DATA_BITS-1:0] write_data_q;
  logic [MACRO_BITS-1:0] macro_write_data;
  // the macro bits above DATA_BITS are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_BITS-1:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // macro inputs
  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  assign macro_write_data = {{(MACRO_BITS - DATA_BITS){1'b0}}, write_data_q};

  if (DEPTH == 128) begin : g_depth_128
    fakeregfile_128x64 u_macro (
      .rdata_out(macro_read_data),
      .raddr_in(read_address_q),
      .ren_in(1'b1),
      .wdata_in(macro_write_data),
      .waddr_in(write_address_q),
      .wen_in(1'b1),
      .wmask_in({MACRO_BITS{1'b1}}),
      .rclk(clk),
      .wclk(clk)
    );
  end else if (DEPTH == 64) begin : g_depth_64
    fakeregfile_64x64 u_macro (
      .rdata_out(macro_read_data),
      .raddr_in(read_address_q),
      .ren_in(1'b1),
      .wdata_in(macro_write_data),
      .waddr_in(write_address_q),
      .wen_in(1'b1),
      .wmask_in({MACRO_BITS{1'b1}}),
      .rclk(clk),
      .wclk(clk)
    );
  end else begin : g_depth_32
    fakeregfile_32x46 u_macro (
      .rdata_out(macro_read_data),
      .raddr_in(read_address_q),
      .ren_in(1'b1),
      .wdata_in(macro_write_data),
      .waddr_in(write_address_q),
      .wen_in(1'b1),
      .wmask_in({MACRO_BITS{1'b1}}),
      .rclk(clk),
      .wclk(clk)
    );
  end

  // read register next to the macro
  always_ff @(posedge clk) begin
    read_data <= macro_read_data[DATA_BITS-1:0];
  end

endmodule
