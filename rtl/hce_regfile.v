module hce_regfile #(
  parameter NUM_DICT = 4
) (
  input  wire        lite_clk,
  input  wire        lite_reset,
  input  wire        lite_rst_n,
  input  wire        test_enable,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  output wire [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  input  wire [11:0] s_axil_araddr,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg  [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire [63:0] live_map,
  output reg         command_flush,
  output reg         command_clear,
  input  wire        status_busy,
  input  wire        status_empty,
  input  wire [15:0] status_sequence
);

  localparam [9:0] WORD_ID = 10'd0;
  localparam [9:0] WORD_CONFIG = 10'd1;
  localparam [9:0] WORD_CONTROL = 10'd2;
  localparam [9:0] WORD_STATUS = 10'd3;
  localparam [9:0] WORD_MAP_LO = 10'd4;
  localparam [9:0] WORD_MAP_HI = 10'd5;
  localparam [9:0] WORD_LIVE_LO = 10'd6;
  localparam [9:0] WORD_LIVE_HI = 10'd7;

  localparam [31:0] ID_VALUE = 32'h48434501;
  localparam [3:0]  DICT_COUNT = NUM_DICT;
  localparam [31:0] CONFIG_VALUE = {8'd0, 8'd8, 8'd16, 4'd0, DICT_COUNT};
  localparam [31:0] MAP_LO_RESET = 32'h76543210;
  localparam [31:0] MAP_HI_RESET = 32'hfedcba98;

  reg         address_ready;
  reg         data_ready;
  reg         address_held;
  reg         data_held;
  reg  [9:0]  held_word;
  reg  [31:0] held_data;
  reg  [3:0]  held_strobe;
  reg         write_response;
  reg         read_ready;
  reg         read_response;
  wire [31:0] map_lo;
  wire [31:0] map_hi;
  reg  [63:0] live;
  reg  [31:0] read_value;

  wire [9:0] read_word = s_axil_araddr[11:2];

  // each half of a write is taken on its own handshake and held until the other arrives
  wire address_accept = s_axil_awvalid & address_ready;
  wire data_accept = s_axil_wvalid & data_ready;
  wire address_present = address_accept | address_held;
  wire data_present = data_accept | data_held;
  wire write_accept = address_present & data_present;

  wire [9:0]  write_word = address_held ? held_word : s_axil_awaddr[11:2];
  wire [31:0] write_data = data_held ? held_data : s_axil_wdata;
  wire [3:0]  write_strobe = data_held ? held_strobe : s_axil_wstrb;

  // a write at the first edge of reset completes on the port, so the pin blocks its effect
  wire write_enable = write_accept & lite_rst_n;
  wire read_accept = s_axil_arvalid & read_ready;

  wire control_write = write_enable & (write_word == WORD_CONTROL) & write_strobe[0];
  wire map_lo_write = write_enable & (write_word == WORD_MAP_LO);
  wire map_hi_write = write_enable & (write_word == WORD_MAP_HI);

  // write channel, cleared from the pin so that the readies fall in the first cycle of reset
  wire write_waiting = write_accept | (write_response & ~s_axil_bready);
  wire address_waiting = address_present & ~data_present;
  wire data_waiting = data_present & ~address_present;

  always @(posedge lite_clk) begin
    if (~lite_rst_n) begin
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response <= 1'b0;
    end
    else begin
      address_ready <= ~write_waiting & ~address_waiting;
      data_ready <= ~write_waiting & ~data_waiting;
      address_held <= address_waiting;
      data_held <= data_waiting;
      write_response <= write_waiting;
    end
  end

  // held halves
  wire held_address_clk;
  wire held_data_clk;

  hce_clock_gate held_address_gate (
    .clk(lite_clk),
    .enable(address_accept),
    .test_enable(test_enable),
    .gated_clk(held_address_clk)
  );

  hce_clock_gate held_data_gate (
    .clk(lite_clk),
    .enable(data_accept),
    .test_enable(test_enable),
    .gated_clk(held_data_clk)
  );

  always @(posedge held_address_clk)
    held_word <= s_axil_awaddr[11:2];

  always @(posedge held_data_clk) begin
    held_data <= s_axil_wdata;
    held_strobe <= s_axil_wstrb;
  end

  // read channel
  wire read_waiting = read_accept | (read_response & ~s_axil_rready);

  always @(posedge lite_clk) begin
    if (~lite_rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end
    else begin
      read_ready <= ~read_waiting;
      read_response <= read_waiting;
    end
  end

  // commands
  always @(posedge lite_clk) begin
    command_flush <= control_write & write_data[0];
    command_clear <= control_write & write_data[1];
  end

  // shadow map, one gate per byte lane
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : lane
      wire      lo_clk;
      wire      hi_clk;
      reg [7:0] lo_byte;
      reg [7:0] hi_byte;

      hce_clock_gate lo_gate (
        .clk(lite_clk),
        .enable((map_lo_write & write_strobe[b]) | lite_reset),
        .test_enable(test_enable),
        .gated_clk(lo_clk)
      );

      hce_clock_gate hi_gate (
        .clk(lite_clk),
        .enable((map_hi_write & write_strobe[b]) | lite_reset),
        .test_enable(test_enable),
        .gated_clk(hi_clk)
      );

      always @(posedge lo_clk) begin
        if (lite_reset)
          lo_byte <= MAP_LO_RESET[8*b +: 8];
        else
          lo_byte <= write_data[8*b +: 8];
      end

      always @(posedge hi_clk) begin
        if (lite_reset)
          hi_byte <= MAP_HI_RESET[8*b +: 8];
        else
          hi_byte <= write_data[8*b +: 8];
      end

      assign map_lo[8*b +: 8] = lo_byte;
      assign map_hi[8*b +: 8] = hi_byte;
    end
  endgenerate

  // live map
  wire live_clk;

  hce_clock_gate live_gate (
    .clk(lite_clk),
    .enable((control_write & write_data[2]) | lite_reset),
    .test_enable(test_enable),
    .gated_clk(live_clk)
  );

  always @(posedge live_clk) begin
    if (lite_reset)
      live <= {MAP_HI_RESET, MAP_LO_RESET};
    else
      live <= {map_hi, map_lo};
  end

  // read data
  always @* begin
    case (read_word)
      WORD_ID:      read_value = ID_VALUE;
      WORD_CONFIG:  read_value = CONFIG_VALUE;
      WORD_STATUS:  read_value = {status_sequence, 14'd0, status_empty, status_busy};
      WORD_MAP_LO:  read_value = map_lo;
      WORD_MAP_HI:  read_value = map_hi;
      WORD_LIVE_LO: read_value = live[31:0];
      WORD_LIVE_HI: read_value = live[63:32];
      default:      read_value = 32'd0;
    endcase
  end

  wire read_clk;

  hce_clock_gate read_gate (
    .clk(lite_clk),
    .enable(read_accept),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk)
    s_axil_rdata <= read_value;

  assign s_axil_awready = address_ready;
  assign s_axil_wready = data_ready;
  assign s_axil_bvalid = write_response;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready;
  assign s_axil_rvalid = read_response;
  assign s_axil_rresp = 2'b00;
  assign live_map = live;

endmodule
