// Own models for the scan shift simulation
`timescale 1ns/10ps

// Scan flop with a clock-to-output delay
// The kit's models have zero delay, so a flop whose clock passes one more
// gate than its neighbour's would take the new bit in the same step. The
// 50 ps delay keeps every shift edge ahead of the data it launches.
module scan_flop (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire kit_qn;

  SDFHx1_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.05 QN = kit_qn;
endmodule

// Tap, end and fill cells
module TAPCELL_ASAP7_75t_R ();
endmodule

module FILLER_ASAP7_75t_R ();
endmodule

module FILLERxp5_ASAP7_75t_R ();
endmodule

// SRAM macros
// The shift path never passes through a macro, so they only hold their pins.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
endmodule

module fakeregfile_64x64 (rdata_out, raddr_in, ren_in, rclk, waddr_in, wen_in, wdata_in, wmask_in, wclk);
  output [63:0] rdata_out;
  input [5:0] raddr_in;
  input ren_in;
  input rclk;
  input [5:0] waddr_in;
  input wen_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input wclk;
endmodule
