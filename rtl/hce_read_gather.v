module hce_read_gather #(
  parameter NUM_DICT = 4
) (
  input  wire          clk,
  input  wire          reset,
  input  wire          test_enable,
  input  wire          issue_valid,
  input  wire          issue_read,
  input  wire [1:0]    issue_kind,
  input  wire          issue_set,
  input  wire [2:0]    issue_column_pair,
  input  wire [3:0]    issue_group,
  input  wire          issue_last,
  input  wire [1023:0] bank_read_data,
  input  wire [511:0]  snapshot_min0,
  input  wire [511:0]  snapshot_max0,
  input  wire [8:0]    snapshot_count0,
  input  wire [15:0]   snapshot_sequence0,
  input  wire [511:0]  snapshot_min1,
  input  wire [511:0]  snapshot_max1,
  input  wire [8:0]    snapshot_count1,
  input  wire [15:0]   snapshot_sequence1,
  input  wire [1023:0] update_head,
  output wire          update_pop,
  output reg           gather_valid,
  output reg  [1023:0] gather_data,
  output reg  [11:0]   gather_user,
  output reg           gather_last
);

  localparam [1:0] KIND_DATA = 2'd1;
  localparam [1:0] KIND_UPDATE = 2'd2;

  reg           valid_1;
  reg           read_1;
  reg  [1:0]    kind_1;
  reg           set_1;
  reg  [2:0]    column_pair_1;
  reg  [3:0]    group_1;
  reg           last_1;
  reg           valid_2;
  reg  [1:0]    kind_2;
  reg           set_2;
  reg  [2:0]    column_pair_2;
  reg           last_2;
  reg  [15:0]   row_mask;
  wire [1023:0] capture;
  wire [8:0]    count_1;
  wire [1023:0] rotate_1;
  wire [1023:0] rotate_2;
  wire [1023:0] rotate_4;
  wire [511:0]  data_even;
  wire [511:0]  data_odd;
  wire [511:0]  min_2;
  wire [511:0]  max_2;
  wire [8:0]    count_2;
  wire [15:0]   sequence_2;
  wire [3:0]    column_even;
  wire [3:0]    column_odd;
  wire [511:0]  header_even;
  wire [511:0]  header_odd;
  wire          gather_clk;

  // banks sample the issue register, stage 1
  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      read_1 <= 1'b0;
    end
    else begin
      valid_1 <= issue_valid;
      read_1 <= issue_read;
    end
  end

  always @(posedge clk) begin
    kind_1 <= issue_kind;
    set_1 <= issue_set;
    column_pair_1 <= issue_column_pair;
    group_1 <= issue_group;
    last_1 <= issue_last;
  end

  // capture beside each bank, stage 2
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      wire        capture_clk;
      reg [127:0] data;

      hce_clock_gate capture_gate (
        .clk(clk),
        .enable(read_1),
        .test_enable(test_enable),
        .gated_clk(capture_clk)
      );

      always @(posedge capture_clk)
        data <= bank_read_data[128*b +: 128];

      assign capture[128*b +: 128] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  // rows at or above the row count read as zero
  assign count_1 = set_1 ? snapshot_count1 : snapshot_count0;

  integer i;
  always @(posedge clk) begin
    kind_2 <= kind_1;
    set_2 <= set_1;
    column_pair_2 <= column_pair_1;
    last_2 <= last_1;
    for (i = 0; i < 16; i = i + 1)
      row_mask[i] <= ({1'b0, group_1, i[3:0]} < count_1);
  end

  // Each 128-bit lane of the rotator and of the gather register has its own
  // copy of the column pair and kind registers.  One register drove all 1,024
  // bits of a rotator level through a buffer tree that lost 190 ps at global
  // route.
  wire [1023:0] data_word;
  wire [1023:0] header_word;
  wire [1023:0] gather_next;

  generate
    for (b = 0; b < 8; b = b + 1) begin : lane
      reg [2:0] column_pair;
      reg [1:0] kind;

      (* keep *)
      always @(posedge clk) begin
        column_pair <= column_pair_1;
        kind <= kind_1;
      end

      assign gather_next[128*b +: 128] = kind == KIND_DATA ? data_word[128*b +: 128] :
                                         kind == KIND_UPDATE ? update_head[128*b +: 128] :
                                         header_word[128*b +: 128];

      // read rotator, row pair j of the group comes from bank (j + c) mod 8
      assign rotate_1[128*b +: 128] = column_pair[0] ? capture[128*((b + 1) % 8) +: 128] : capture[128*b +: 128];
      assign rotate_2[128*b +: 128] = column_pair[1] ? rotate_1[128*((b + 2) % 8) +: 128] : rotate_1[128*b +: 128];
      assign rotate_4[128*b +: 128] = column_pair[2] ? rotate_2[128*((b + 4) % 8) +: 128] : rotate_2[128*b +: 128];
    end
  endgenerate

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : pair
      assign data_even[64*j +: 32] = rotate_4[128*j +: 32] & {32{row_mask[2*j]}};
      assign data_odd[64*j +: 32] = rotate_4[128*j+32 +: 32] & {32{row_mask[2*j]}};
      assign data_even[64*j+32 +: 32] = rotate_4[128*j+64 +: 32] & {32{row_mask[2*j+1]}};
      assign data_odd[64*j+32 +: 32] = rotate_4[128*j+96 +: 32] & {32{row_mask[2*j+1]}};
    end
  endgenerate

  // header beats from the snapshot of the block set
  assign min_2 = set_2 ? snapshot_min1 : snapshot_min0;
  assign max_2 = set_2 ? snapshot_max1 : snapshot_max0;
  assign count_2 = set_2 ? snapshot_count1 : snapshot_count0;
  assign sequence_2 = set_2 ? snapshot_sequence1 : snapshot_sequence0;
  assign column_even = {column_pair_2, 1'b0};
  assign column_odd = {column_pair_2, 1'b1};

  assign header_even = {352'd0, max_2[64*column_pair_2 +: 32], min_2[64*column_pair_2 +: 32],
                        23'd0, count_2, 16'd0, sequence_2,
                        23'd0, column_even < NUM_DICT, 4'd0, column_even};
  assign header_odd = {352'd0, max_2[64*column_pair_2+32 +: 32], min_2[64*column_pair_2+32 +: 32],
                       23'd0, count_2, 16'd0, sequence_2,
                       23'd0, column_odd < NUM_DICT, 4'd0, column_odd};

  assign data_word = {data_odd, data_even};
  assign header_word = {header_odd, header_even};

  // gather register, stage 3
  assign update_pop = valid_2 & (kind_2 == KIND_UPDATE);

  hce_clock_gate gather_gate (
    .clk(clk),
    .enable(valid_2),
    .test_enable(test_enable),
    .gated_clk(gather_clk)
  );

  always @(posedge gather_clk) begin
    case (kind_2)
      KIND_DATA: gather_user <= {kind_2, column_odd, kind_2, column_even};
      KIND_UPDATE: gather_user <= {KIND_UPDATE, 4'd0, KIND_UPDATE, 4'd0};
      default: gather_user <= {kind_2, column_odd, kind_2, column_even};
    endcase
    gather_last <= last_2;
  end

  always @(posedge gather_clk)
    gather_data <= gather_next;

  always @(posedge clk) begin
    if (reset)
      gather_valid <= 1'b0;
    else
      gather_valid <= valid_2;
  end

endmodule
