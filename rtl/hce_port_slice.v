module hce_port_slice (
  input  wire         clk,
  input  wire         reset,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [518:0] in_data,
  output wire [511:0] m_axis_tdata,
  output wire [5:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready
);

  // the pin term drops tvalid in the first cycle of reset
  wire clear = reset | ~rst_n;

  // The 519-bit port and skid registers are gated in slices of 65 bits, one
  // gate each, so that every gate drives a small branch and sits deep in the
  // clock tree.  A single gate over all 519 flip-flops sat near the tree root,
  // about 240 ps ahead of the registers, and m_axis_tready lost that time
  // on its way to the gate's enable.
  localparam WIDTH = 519;
  localparam SLICE = 65;
  localparam SLICES = (WIDTH + SLICE - 1) / SLICE;

  wire [SLICES-1:0] port_clk;
  wire [SLICES-1:0] skid_clk;
  reg  [WIDTH-1:0]  port_data;
  reg               port_valid;
  reg  [WIDTH-1:0]  skid_data;
  reg               skid_valid;

  // the port register loads while it is empty or its beat moves on; the skid
  // only changes when a beat arrives while the port holds with tready low, or
  // when its beat moves on with tready high, and in both cases its next valid
  // is in_valid & port_valid
  wire port_enable = ~port_valid | m_axis_tready | clear;
  wire skid_enable = (m_axis_tready ? skid_valid : in_valid) | clear;

  genvar i;
  generate
    for (i = 0; i < SLICES; i = i + 1) begin : slice
      localparam LO = i * SLICE;
      localparam HI = (LO + SLICE < WIDTH ? LO + SLICE : WIDTH) - 1;

      (* keep *)
      hce_clock_gate port_gate (
        .clk(clk),
        .enable(port_enable),
        .test_enable(test_enable),
        .gated_clk(port_clk[i])
      );

      (* keep *)
      hce_clock_gate skid_gate (
        .clk(clk),
        .enable(skid_enable),
        .test_enable(test_enable),
        .gated_clk(skid_clk[i])
      );

      always @(posedge port_clk[i]) begin
        if (skid_valid)
          port_data[HI:LO] <= skid_data[HI:LO];
        else
          port_data[HI:LO] <= in_data[HI:LO];
      end

      always @(posedge skid_clk[i])
        skid_data[HI:LO] <= in_data[HI:LO];
    end
  endgenerate

  always @(posedge port_clk[0]) begin
    if (clear)
      port_valid <= 1'b0;
    else
      port_valid <= skid_valid | in_valid;
  end

  always @(posedge skid_clk[0]) begin
    if (clear)
      skid_valid <= 1'b0;
    else
      skid_valid <= in_valid & port_valid;
  end

  assign in_ready = ~skid_valid;

  assign m_axis_tdata = port_data[511:0];
  assign m_axis_tuser = port_data[517:512];
  assign m_axis_tlast = port_data[518];
  assign m_axis_tvalid = port_valid;

endmodule
