module hce_update_packer #(
  parameter NUM_DICT = 4
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   test_enable,
  input  wire                   ingress_valid,
  input  wire                   ingress_close,
  input  wire [NUM_DICT-1:0]    update_valid,
  input  wire [64*NUM_DICT-1:0] update_record,
  input  wire                   update_issue,
  input  wire                   update_pop,
  output reg                    update_pair_ready,
  output wire [1023:0]          update_head,
  output reg                    updates_empty,
  output wire                   update_room
);

  localparam WINDOW = 8 + NUM_DICT;
  localparam [5:0] MISSES = NUM_DICT;

  reg                   valid_1;
  reg                   close_1;
  reg                   valid_2;
  reg                   close_2;
  reg                   valid_3;
  reg                   close_3;
  reg                   stage_valid;
  reg                   stage_close;
  reg  [2:0]            stage_count;
  reg  [64*NUM_DICT-1:0] stage_records;
  reg  [511:0]          packing;
  reg  [2:0]            count;
  reg                   parity;
  reg                   pad;
  reg  [2:0]            unissued;
  reg  [1:0]            outstanding;
  wire [2:0]            even_count;
  wire [2:0]            odd_count;
  wire                  even_empty;
  wire                  odd_empty;

  // item flags from ingress to the decision stage
  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      close_1 <= 1'b0;
      valid_2 <= 1'b0;
      close_2 <= 1'b0;
      valid_3 <= 1'b0;
      close_3 <= 1'b0;
    end
    else begin
      valid_1 <= ingress_valid;
      close_1 <= ingress_close;
      valid_2 <= valid_1;
      close_2 <= close_1;
      valid_3 <= valid_2;
      close_3 <= close_2;
    end
  end

  // compaction of one record's updates in column order
  reg [64*NUM_DICT-1:0] compact;
  reg [2:0]             found;
  integer j;
  integer k;

  always @* begin
    compact = {64*NUM_DICT{1'b0}};
    found = 3'd0;
    for (j = 0; j < NUM_DICT; j = j + 1) begin
      for (k = 0; k < NUM_DICT; k = k + 1) begin
        if (update_valid[j] && (found == k))
          compact[64*k +: 64] = update_record[64*j +: 64];
      end
      found = found + update_valid[j];
    end
  end

  always @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= valid_3 | close_3;
  end

  always @(posedge clk) begin
    stage_close <= close_3;
    stage_count <= valid_3 ? found : 3'd0;
    stage_records <= compact;
  end

  // merge into the packing register
  wire [64*WINDOW-1:0] placed = {{64*8{1'b0}}, stage_records} << (64 * count);
  reg  [64*WINDOW-1:0] window;
  reg  [511:0]         padded;
  integer i;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      if (i < count)
        window[64*i +: 64] = packing[64*i +: 64];
      else
        window[64*i +: 64] = placed[64*i +: 64];
    end
    for (i = 8; i < WINDOW; i = i + 1)
      window[64*i +: 64] = placed[64*i +: 64];
    for (i = 0; i < 8; i = i + 1) begin
      if (i < count)
        padded[64*i +: 64] = packing[64*i +: 64];
      else
        padded[64*i +: 64] = 64'd0;
    end
  end

  wire [3:0]   total = count + stage_count;
  wire         overflow = total[3];
  wire [511:0] remainder = {{64*(16-WINDOW){1'b0}}, window[64*WINDOW-1:512]};

  // one push an edge at most: a full beat at a merge, the padded beat or the zero beat after a close
  wire         merge = stage_valid;
  wire         zero_push = pad & (merge | (count == 3'd0));
  wire         beat_push = merge ? overflow : (pad & (count != 3'd0));
  wire         push = zero_push | beat_push;
  wire [511:0] push_data = zero_push ? 512'd0 : (merge ? window[511:0] : padded);
  wire         parity_next = parity ^ push;
  wire [2:0]   count_next = merge ? total[2:0] : (pad ? 3'd0 : count);

  always @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      parity <= 1'b0;
      pad <= 1'b0;
    end
    else begin
      count <= count_next;
      parity <= parity_next;
      if (merge)
        pad <= stage_close & ((count_next != 3'd0) | parity_next);
      else
        pad <= pad & ~zero_push & parity_next;
    end
  end

  always @(posedge clk) begin
    if (merge)
      packing <= overflow ? remainder : window[511:0];
  end

  // beat 0 and beat 1 of each pair in their own fifo
  hce_fifo #(
    .WIDTH(512),
    .DEPTH(4)
  ) even_fifo (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(push & ~parity),
    .push_data(push_data),
    .pop(update_pop),
    .head_data(update_head[511:0]),
    .count(even_count),
    .empty(even_empty),
    .full()
  );

  hce_fifo #(
    .WIDTH(512),
    .DEPTH(4)
  ) odd_fifo (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(push & parity),
    .push_data(push_data),
    .pop(update_pop),
    .head_data(update_head[1023:512]),
    .count(odd_count),
    .empty(odd_empty),
    .full()
  );

  // complete pairs waiting for a slot, and pairs issued but not yet taken
  wire [2:0] unissued_next = unissued + (push & parity) - update_issue;

  always @(posedge clk) begin
    if (reset) begin
      unissued <= 3'd0;
      outstanding <= 2'd0;
      update_pair_ready <= 1'b0;
      updates_empty <= 1'b1;
    end
    else begin
      unissued <= unissued_next;
      outstanding <= outstanding + update_issue - update_pop;
      update_pair_ready <= (unissued_next != 3'd0);
      updates_empty <= even_empty & odd_empty & (count == 3'd0) & ~parity & ~pad & ~stage_valid;
    end
  end

  // reserve, read in frame cycle 1 for the slot that follows
  function [5:0] pair_beats;
    input [5:0] records;
    input       odd;
    reg   [5:0] beats;
    begin
      beats = (records + 6'd7) >> 3;
      pair_beats = beats + (beats[0] ^ odd);
    end
  endfunction

  wire [5:0] fifo_beats = even_count + odd_count;
  wire [5:0] taken = {3'd0, outstanding, 1'b0};
  wire       start_parity = parity & ~pad;
  wire [5:0] known = count + stage_count;
  wire [5:0] next_misses = valid_2 ? MISSES : 6'd0;
  wire [5:0] last_misses = ingress_valid ? MISSES : 6'd0;
  wire       close_known = stage_valid & stage_close;
  wire [5:0] closes = close_known + close_2 + ingress_close;
  wire [5:0] first_push = pad + known[3];
  wire [5:0] known_beats = pair_beats(known, start_parity);
  wire [5:0] early_known = pad + known_beats;
  wire [5:0] early_open = pad + ((known + next_misses) >> 3);
  wire [5:0] early_push = close_known ? early_known : early_open;
  reg  [5:0] final_push;

  always @* begin
    if (close_known)
      final_push = pad + known_beats + pair_beats(next_misses + last_misses + MISSES, 1'b0);
    else if (close_2)
      final_push = pad + pair_beats(known + next_misses, start_parity) + pair_beats(last_misses + MISSES, 1'b0);
    else if (ingress_close)
      final_push = pad + pair_beats(known + next_misses + last_misses, start_parity) + pair_beats(MISSES, 1'b0);
    else
      final_push = pad + pair_beats(known + next_misses + last_misses + MISSES, start_parity);
  end

  wire room_first = (fifo_beats + first_push) <= 6'd8;
  wire room_early = (fifo_beats - taken + early_push) <= 6'd8;
  wire room_final = (fifo_beats - taken + final_push) <= 6'd8;
  wire room_issued = (fifo_beats - taken + final_push) <= 6'd10;

  // a pair issued at the coming edge leaves three edges later, which is counted only for the
  // final occupancy, so the sequencer's issue enters last
  assign update_room = (closes <= 6'd1) & room_first & room_early & (room_final | (room_issued & update_issue));

endmodule
