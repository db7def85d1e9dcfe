// Flops, latches and clock gates of the kit for Verilator, which runs the kit's UDP tables for them without edge semantics.

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule

// LATCHES
// DLL is open while CLK is low, DHL while it is high.
module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (!CLK) Q = D;
endmodule

module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (CLK) Q = D;
endmodule

// CLOCK GATES
// Every rising edge of the scan clock is a shift edge, so a gate must be open on each of them.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
  initial scan_shift_gates::count();
  always @(posedge CLK) begin
    scan_shift_gates::edges++;
    if (enable !== 1'b1) scan_shift_gates::closed($sformatf("%m"));
  end
endmodule
