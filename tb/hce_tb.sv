`timescale 1ns / 1ps

module hce_tb;

  import hce_model_pkg::*;

  localparam bit [11:0] ID_ADDR = 12'h000;
  localparam bit [11:0] CONFIG_ADDR = 12'h004;
  localparam bit [11:0] CONTROL_ADDR = 12'h008;
  localparam bit [11:0] STATUS_ADDR = 12'h00C;
  localparam bit [11:0] MAP_LO_ADDR = 12'h010;
  localparam bit [11:0] MAP_HI_ADDR = 12'h014;
  localparam bit [11:0] LIVE_LO_ADDR = 12'h018;
  localparam bit [11:0] LIVE_HI_ADDR = 12'h01C;
  localparam bit [31:0] ID_VALUE = 32'h48434501;
  localparam bit [31:0] MAP_LO_RESET = 32'h76543210;
  localparam bit [31:0] MAP_HI_RESET = 32'hFEDCBA98;
  localparam bit [31:0] FLUSH = 32'd1;
  localparam bit [31:0] CLEAR = 32'd2;
  localparam bit [31:0] COMMIT = 32'd4;
  localparam int BLOCK_BEATS = 272;
  localparam int HOT = 192;
  localparam int DROP_SPACING = 34;

  // clocks
  real period_ns = 1.0;
  logic clk = 0;
  logic lite_clk = 0;
  int edge_count = 0;
  int watchdog_edges = 20000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk = 1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // ports
  logic rst_n = 0;
  logic lite_rst_n = 0;
  logic s_axis_tvalid = 0;
  logic [511:0] s_axis_tdata = 0;
  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire [5:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = 0;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  logic scan_en = 0;
  logic [11:0] scan_in = 0;
  wire [11:0] scan_out;

  hce dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hce_model model = new();

  // result
  int errors = 0;
  bit finished = 0;

  function void fail(string text);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL edge %0d: %s", edge_count, text);
  endfunction

  function void note(string text);
    $display("edge %0d: %s", edge_count, text);
  endfunction

  // core side state
  bit core_seen = 0;
  bit core_in_reset = 0;
  int core_reset_first = -1;
  int core_reset_last = -1;
  int core_resets = 0;
  bit ingress_open = 0;
  int ingress_closed_until = -1;
  int clear_busy_from = -1;
  int clear_busy_until = -1;
  bit clear_active = 0;
  bit phase_known = 0;
  int slot_parity = 0;
  bit previous_tready = 0;
  int accepted_total = 0;
  int discarded_records = 0;
  int closed_total = 0;
  int last_close_edge = -1;
  int last_open_delay = -1;
  int open_reference = -1;
  int open_after = 0;
  int clear_window_from = -1;
  int clear_window_until = -1;
  int last_accept_edge = -1;
  int last_close_rows = 0;
  int block_first_edge = -1;
  int flush_commands [$];
  int pending_edge [$];
  bit pending_clear [$];
  int pending_write [$];

  // egress state
  bit hd_pair_open = 0;
  bit up_pair_open = 0;
  int hd_beats = 0;
  int up_beats = 0;
  int hold_seen = 0;
  bit hold_valid = 0;
  bit [511:0] hold_data = 0;
  bit [5:0] hold_user = 0;
  bit hold_last = 0;

  // flush latency at the ports
  bit meas_active = 0;
  int meas_block = 0;
  int meas_close = 0;
  int meas_count = 0;
  int meas_unit_kind = 0;
  bit meas_unit_bad = 0;
  bit meas_done = 0;
  int measured_flushes = 0;
  int flush_reads = 0;
  int flush_latency = -1;
  int measured_reads = 0;
  int abandoned_flushes = 0;
  int latency_max = -1;
  int latency_min = 1000;
  int bank_latency [0:7];
  int bank_reads [0:7];
  bit bank_bad [0:7];
  bit [7:0] unit_bank_bad = 0;

  // one-cycle drops of m_axis_tready
  int drop_mode = 0;
  int drop_next = 0;
  int drop_edge = -1;
  bit drop_scheduled = 0;
  bit drop_armed = 0;
  bit drop_low = 0;
  int drop_waits = 0;
  int drop_close = -1;
  int drop_block = -1;
  int drop_target = -1;
  int drop_flushes = 0;
  int drop_count = 0;
  int drop_delay = 0;
  int drop_data = 0;
  int drop_update_first = 0;
  int drop_update_second = 0;
  bit drop_done [0:BLOCK_BEATS - 1];

  // workload figures
  bit rate_window = 0;
  int rate_first = -1;
  int rate_last = -1;
  int rate_count = 0;
  int rate_edges [$];
  bit count_stalls = 0;
  int stall_cycles = 0;

  // update reserve, followed cycle by cycle from the ports
  bit reserve_on = 0;
  int item_kind [int];
  bit item_close [int];
  int item_misses [int];
  int item_block [int];
  int issued_kind [int];
  bit marker_slot [int];
  int read_done [int];
  int pack_count = 0;
  bit pack_parity = 0;
  bit pack_pad = 0;
  int update_fifo_beats = 0;
  int pairs_waiting = 0;
  bit pair_ready = 0;
  int pairs_issued = 0;
  int flush_queue [$];
  int flush_entry [$];
  int flush_slots = 0;
  int credit_beats = 0;
  int egress_fifo_kind [$];
  bit port_full = 0;
  int port_kind = 0;
  bit skid_full = 0;
  int skid_kind = 0;
  bit expect_known = 0;
  bit expect_ready = 0;
  bit expect_reserve = 0;
  string expect_reason = "";
  int reserve_slots = 0;
  int reserve_closed = 0;
  int reserve_credit = 0;
  int reserve_edge_slots = 0;
  int reserve_close_edges = 0;
  int reserve_close_slots [0:2];
  bit reserve_no_stall = 0;
  int reserve_stalls = 0;
  int update_fifo_peak = 0;

  // register file state
  bit lite_seen = 0;
  bit lite_in_reset = 0;
  int lite_reset_first = -1;
  int lite_reset_last = -1;
  int lite_resets = 0;
  bit [31:0] shadow_lo = MAP_LO_RESET;
  bit [31:0] shadow_hi = MAP_HI_RESET;
  bit [31:0] live_lo = MAP_LO_RESET;
  bit [31:0] live_hi = MAP_HI_RESET;
  int num_dict = 0;
  int b_state = 0;
  int r_state = 0;
  bit [31:0] r_expected = 0;
  bit [11:0] r_address = 0;
  int r_edge = 0;
  bit [31:0] r_held = 0;

  // status history, 2 marks a value that may be either
  bit [1:0] history_busy [0:31];
  bit [1:0] history_empty [0:31];
  bit [15:0] history_sequence [0:31];
  int history_edge [0:31];

  // stimulus queues
  bit [511:0] ingress_queue [$];
  bit ingress_enable = 1;
  int ingress_gap = 0;
  int ingress_start = 0;
  int ready_mode = 0;
  int ready_low_percent = 30;
  bit [11:0] write_address_queue [$];
  int address_at_queue [$];
  bit [31:0] write_data_queue [$];
  bit [3:0] write_strobe_queue [$];
  int data_at_queue [$];
  bit [11:0] address_taken [$];
  bit [31:0] data_taken [$];
  bit [3:0] strobe_taken [$];
  int address_log [$];
  int data_log [$];
  int write_log [$];
  int writes_posted = 0;
  int writes_done = 0;
  int responses = 0;
  int writes_discarded = 0;
  int same_edge_accesses = 0;
  bit [11:0] read_address_queue [$];
  int read_at_queue [$];
  int reads_issued = 0;
  int reads_discarded = 0;
  bit [31:0] read_log [$];
  int bready_mode = 0;
  int rready_mode = 0;

  // reset schedule, edges at which the pin is first sampled low
  int core_reset_start = 1;
  int core_reset_length = 2;
  int lite_reset_start = 1;
  int lite_reset_length = 2;

  // stimulus values
  bit [31:0] hash_case [0:63];
  int hash_cases = 0;

  initial
    for (int b = 0; b < 8; b++) begin
      bank_latency[b] = -1;
      bank_reads[b] = 0;
      bank_bad[b] = 0;
    end

  initial
    for (int q = 0; q < BLOCK_BEATS; q++)
      drop_done[q] = 0;

  initial
    for (int i = 0; i < 32; i++) begin
      history_busy[i] = 2;
      history_empty[i] = 2;
      history_sequence[i] = 0;
      history_edge[i] = -100;
    end

  // egress beats

  function automatic string beat_name(bit [5:0] user, int position);
    if (user[5:4] == 0)
      return $sformatf("header of column %0d", user[3:0]);
    return $sformatf("data beat %0d of column %0d", (position % 34 - 2) / 2, user[3:0]);
  endfunction

  function automatic void check_hd_beat(int e);
    bit [511:0] data;
    bit [5:0] user;
    bit last;
    int block;
    int position;
    int pair;
    model.hd_pop(data, user, last, block, position);
    pair = position / 34;
    if (user != m_axis_tuser || last != m_axis_tlast || data != m_axis_tdata) begin
      string text;
      text = $sformatf("egress beat %0d of block %0d (%s): tuser %h tlast %0d, expected tuser %h tlast %0d", position, block, beat_name(user, position), m_axis_tuser, m_axis_tlast, user, last);
      for (int i = 0; i < 16; i++)
        if (data[32 * i +: 32] != m_axis_tdata[32 * i +: 32]) begin
          if (user[5:4] == 1)
            unit_bank_bad[(i / 2 + pair) % 8] = 1;
          text = {text, $sformatf(", word %0d %h expected %h", i, m_axis_tdata[32 * i +: 32], data[32 * i +: 32])};
          if (user[5:4] == 1)
            text = {text, $sformatf(" (bank %0d)", (i / 2 + pair) % 8)};
        end
      fail(text);
      meas_unit_bad = 1;
    end
    if (position == 0 && model.up_size() > 0 && model.up_oldest_block() <= block)
      fail($sformatf("header of block %0d sent before its own update records", block));
    hd_pair_open = position % 2 == 0;
    hd_beats++;
    if (meas_active && block == meas_block && e < meas_close + 14)
      fail($sformatf("block %0d beat %0d sent at close + %0d, before its first slot", block, position, e - meas_close));
    if (meas_active && block == meas_block && last)
      meas_done = 1;
    if (last && block == drop_block && e - (drop_close + 14 + BLOCK_BEATS - 1) > drop_delay)
      drop_delay = e - (drop_close + 14 + BLOCK_BEATS - 1);
    if (drop_mode == 1 && !drop_scheduled && block == drop_block && position == drop_target - 1)
      drop_armed = 1;
  endfunction

  function automatic void check_up_beat();
    bit [511:0] data;
    int block;
    if (m_axis_tuser != 6'h20 || m_axis_tlast)
      fail($sformatf("update beat with tuser %h tlast %0d", m_axis_tuser, m_axis_tlast));
    if (model.up_size() == 0) begin
      fail("update beat with no update record due");
      return;
    end
    model.up_pop(data, block);
    if (data != m_axis_tdata) begin
      string text;
      text = $sformatf("update beat of block %0d", block);
      for (int i = 0; i < 8; i++)
        if (data[64 * i +: 64] != m_axis_tdata[64 * i +: 64])
          text = {text, $sformatf(", record %0d %h expected %h", i, m_axis_tdata[64 * i +: 64], data[64 * i +: 64])};
      fail(text);
    end
    up_beats++;
  endfunction

  function automatic void egress_beat(int e);
    if (meas_count % 2 == 0) begin
      unit_bank_bad = 0;
      meas_unit_bad = 0;
      meas_unit_kind = m_axis_tuser[5:4];
    end
    case (m_axis_tuser[5:4])
      2'd2: begin
        if (hd_pair_open)
          fail("update beat between the two beats of a header or data pair");
        check_up_beat();
        up_pair_open = !up_pair_open;
      end
      2'd3:
        fail("egress beat of kind 3");
      default: begin
        if (up_pair_open)
          fail("header or data beat between the two beats of an update pair");
        if (model.hd_size() == 0)
          fail($sformatf("unexpected %s", beat_name(m_axis_tuser, 2)));
        else
          check_hd_beat(e);
      end
    endcase
    if (meas_active && e >= meas_close + 14)
      count_slot(e);
    if (meas_done) begin
      meas_done = 0;
      meas_active = 0;
      measured_flushes++;
      note($sformatf("flush of block %0d: %0d slots, %0d reads, largest latency %0d at every bank", meas_block, meas_count / 2, flush_reads, flush_latency));
    end
  endfunction

  // slot n of a flush is issued at close + 9 + 2n, so its second beat leaves at close + 15 + 2n
  function automatic void count_slot(int e);
    int slot;
    int latency;
    slot = meas_count / 2;
    if (meas_count % 2 == 1) begin
      latency = (e - 1) - (meas_close + 9 + 2 * slot);
      if (latency != 5)
        fail($sformatf("flush of block %0d slot %0d: second beat presented %0d cycles after issue", meas_block, slot, latency));
      if (meas_unit_kind == 1) begin
        measured_reads++;
        flush_reads++;
        if (latency > flush_latency)
          flush_latency = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        for (int b = 0; b < 8; b++)
          if (unit_bank_bad[b] || meas_unit_bad && unit_bank_bad == 0)
            bank_bad[b] = 1;
          else begin
            bank_reads[b]++;
            if (latency > bank_latency[b])
              bank_latency[b] = latency;
          end
      end
    end
    meas_count++;
  endfunction

  // a block closed, at edge close_edge (the record or the end of the marker slot)
  function automatic void block_closed(int close_edge);
    closed_total++;
    last_close_edge = edge_count;
    last_close_rows = model.hd_data.size() >= BLOCK_BEATS ? model.hd_data[model.hd_data.size() - BLOCK_BEATS][72:64] : 0;
    if (meas_active || close_edge < 0 || (ready_mode != 0 && ready_mode != 4) || model.hd_size() != BLOCK_BEATS) begin
      abandoned_flushes++;
      return;
    end
    meas_active = 1;
    meas_block = model.hd_head_block();
    meas_close = close_edge;
    meas_count = 0;
    meas_unit_kind = 0;
    flush_reads = 0;
    flush_latency = -1;
    if (ready_mode == 4)
      plan_drop(close_edge);
  endfunction

  // With no update beat due, header or data beat q of a flush on its fixed
  // schedule is presented in the cycle that ends at close + 14 + q.
  function automatic void plan_drop(int close_edge);
    if (drop_mode == 0 || drop_mode == 1 && (drop_next >= DROP_SPACING || model.up_size() != 0))
      return;
    drop_close = close_edge;
    drop_block = model.hd_head_block();
    drop_scheduled = drop_mode == 1;
    drop_target = drop_mode == 1 ? drop_next : -1;
    drop_edge = close_edge + 14 + (drop_mode == 1 ? drop_next : 37 * drop_flushes % BLOCK_BEATS);
    drop_flushes++;
  endfunction

  // The first drop of a flush falls on its fixed schedule.  Each later one
  // follows the handshake of the beat before its target, and waits through a
  // gap, because the credit rule may hold back a slot after a drop.
  function automatic void check_drop();
    string beat;
    drop_edge = -1;
    drop_armed = 0;
    if (drop_mode != 1) begin
      if (!m_axis_tvalid)
        ;
      else if (m_axis_tuser[5:4] != 2)
        drop_data++;
      else if (up_pair_open)
        drop_update_second++;
      else
        drop_update_first++;
      return;
    end
    if (!m_axis_tvalid && !drop_scheduled && drop_waits < 4) begin
      drop_waits++;
      drop_armed = 1;
      return;
    end
    if (!m_axis_tvalid)
      beat = "no beat";
    else if (m_axis_tuser[5:4] == 2)
      beat = "an update beat";
    else if (model.hd_size() == 0)
      beat = "a beat with none due";
    else
      beat = $sformatf("beat %0d of block %0d", model.hd_position[0], model.hd_block[0]);
    if (m_axis_tvalid && m_axis_tuser[5:4] != 2 && model.hd_size() > 0 && model.hd_block[0] == drop_block && model.hd_position[0] == drop_target)
      drop_done[drop_target] = 1;
    else
      fail($sformatf("m_axis_tready dropped for beat %0d of block %0d met %s", drop_target, drop_block, beat));
    drop_count++;
    drop_waits = 0;
    drop_scheduled = 0;
    drop_target += DROP_SPACING;
    if (drop_target >= BLOCK_BEATS) begin
      drop_target = -1;
      drop_next++;
    end
  endfunction

  function automatic int marker_end(int write_edge);
    if (!phase_known)
      return -1;
    if ((write_edge + 3) % 2 == slot_parity)
      return write_edge + 3;
    return write_edge + 4;
  endfunction

  // update reserve

  function automatic int pair_beats(int records, int parity);
    int beats;
    beats = (records + 7) / 8;
    return beats + (beats + parity) % 2;
  endfunction

  // the rule for the slot that begins at edge e, with the state left by edge e - 1
  function automatic void reserve_rule(int e, bit issued);
    int known;
    int next_misses;
    int last_misses;
    int first;
    int early;
    int final_beats;
    int closes;
    int beats;
    int previous;
    bit close_known;
    bit close_next;
    bit close_last;
    bit start_parity;
    bit open_rule;
    bit busy;
    known = pack_count + (item_kind.exists(e - 5) ? item_misses[e - 5] : 0);
    close_known = item_close.exists(e - 5) && item_close[e - 5];
    close_next = item_close.exists(e - 3) && item_close[e - 3];
    close_last = item_close.exists(e - 1) && item_close[e - 1];
    next_misses = item_kind.exists(e - 3) && item_kind[e - 3] == 1 ? num_dict : 0;
    last_misses = item_kind.exists(e - 1) && item_kind[e - 1] == 1 ? num_dict : 0;
    start_parity = pack_parity && !pack_pad;
    first = pack_pad + (known >= 8);
    if (close_known)
      early = pack_pad + pair_beats(known, start_parity);
    else
      early = pack_pad + (known + next_misses) / 8;
    if (close_known)
      final_beats = pack_pad + pair_beats(known, start_parity) + pair_beats(next_misses + last_misses + num_dict, 0);
    else if (close_next)
      final_beats = pack_pad + pair_beats(known + next_misses, start_parity) + pair_beats(last_misses + num_dict, 0);
    else if (close_last)
      final_beats = pack_pad + pair_beats(known + next_misses + last_misses, start_parity) + pair_beats(num_dict, 0);
    else
      final_beats = pack_pad + pair_beats(known + next_misses + last_misses + num_dict, start_parity);
    closes = close_known + close_next + close_last;
    beats = update_fifo_beats - 2 * pairs_issued + final_beats;
    open_rule = closes <= 1 && update_fifo_beats + first <= 8 && update_fifo_beats - 2 * pairs_issued + early <= 8 && beats - 2 * issued <= 8;

    // a record that starts a block waits for the last read of the block before in its set
    busy = 0;
    if (model.rows == 0 && model.closed_blocks >= 2) begin
      previous = model.closed_blocks - 2;
      busy = !read_done.exists(previous) || read_done[previous] > e - 2;
    end

    expect_known = 1;
    expect_ready = open_rule && !busy && !marker_slot.exists(e + 1);
    expect_reserve = !busy && !marker_slot.exists(e + 1);
    if (!expect_reserve) begin
      expect_reason = marker_slot.exists(e + 1) ? "close marker slot" : "block set busy";
      return;
    end
    expect_reason = $sformatf("fifo %0d, issued %0d, issue %0d, pack %0d, parity %0d, pad %0d, misses %0d+%0d+%0d, closes %0d%0d%0d: first %0d, early %0d, final %0d", update_fifo_beats, pairs_issued, issued, known, pack_parity, pack_pad, next_misses, last_misses, num_dict, close_known, close_next, close_last, first, early, final_beats);
    reserve_slots++;
    if (!open_rule)
      reserve_closed++;
    else if (beats > 8)
      reserve_credit++;
    else if (beats == 8)
      reserve_edge_slots++;
    if (beats - 2 * issued >= 7 && beats - 2 * issued <= 10 && closes == 1) begin
      reserve_close_edges++;
      reserve_close_slots[close_known ? 0 : close_next ? 1 : 2]++;
    end
  endfunction

  // packer, flush sequencer and egress at edge e, from the items at the ingress and m_axis_tready
  function automatic void reserve_step(int e);
    int issue;
    int beat_kind;
    int in_kind;
    int merge_count;
    int total;
    int count_next;
    bit beat_valid;
    bit fifo_empty;
    bit slice_ready;
    bit taken;
    bit merge;
    bit merge_close;
    bit zero_push;
    bit beat_push;
    bit push;
    bit parity_next;
    bit pad_next;
    bit port_next;
    bit skid_next;

    // slot choice and credit
    issue = 0;
    if (e % 2 != slot_parity && credit_beats <= 4) begin
      if (pair_ready)
        issue = 1;
      else if (flush_queue.size() > 0 && flush_entry[0] <= e - 1)
        issue = 2;
    end
    if (issue != 0)
      issued_kind[e] = issue;
    if (e % 2 != slot_parity)
      reserve_rule(e, issue == 1);

    // gather, egress fifo and port slice
    beat_valid = issued_kind.exists(e - 4) || issued_kind.exists(e - 5);
    beat_kind = issued_kind.exists(e - 4) ? issued_kind[e - 4] : issued_kind.exists(e - 5) ? issued_kind[e - 5] : 0;
    fifo_empty = egress_fifo_kind.size() == 0;
    slice_ready = !skid_full;
    taken = slice_ready && (beat_valid || !fifo_empty);
    in_kind = fifo_empty ? beat_kind : egress_fifo_kind[0];
    if (!fifo_empty && slice_ready)
      void'(egress_fifo_kind.pop_front());
    if (beat_valid && !(fifo_empty && slice_ready))
      egress_fifo_kind.push_back(beat_kind);
    port_next = port_full;
    skid_next = skid_full;
    if (!port_full || m_axis_tready) begin
      port_next = skid_full || taken;
      port_kind = skid_full ? skid_kind : in_kind;
    end
    if (m_axis_tready ? skid_full : taken) begin
      skid_next = taken && port_full;
      skid_kind = in_kind;
    end
    port_full = port_next;
    skid_full = skid_next;
    credit_beats += (issue != 0 ? 2 : 0) - taken;
    if (egress_fifo_kind.size() > 6 || credit_beats > 6)
      fail("egress model holds more than six beats");

    // flush queue
    if (issue == 2) begin
      flush_slots++;
      if (flush_slots == 136) begin
        read_done[flush_queue[0]] = e;
        void'(flush_queue.pop_front());
        void'(flush_entry.pop_front());
        flush_slots = 0;
      end
    end
    if (item_close.exists(e - 7) && item_close[e - 7]) begin
      flush_queue.push_back(item_block[e - 7]);
      flush_entry.push_back(e);
    end

    // packer
    merge = item_kind.exists(e - 5);
    merge_count = merge ? item_misses[e - 5] : 0;
    merge_close = merge && item_close[e - 5];
    total = pack_count + merge_count;
    zero_push = pack_pad && (merge || pack_count == 0);
    beat_push = merge ? total >= 8 : pack_pad && pack_count != 0;
    push = zero_push || beat_push;
    parity_next = pack_parity ^ push;
    count_next = merge ? total % 8 : pack_pad ? 0 : pack_count;
    pad_next = merge ? merge_close && (count_next != 0 || parity_next) : pack_pad && !zero_push && parity_next;
    update_fifo_beats += push;
    if (issued_kind.exists(e - 3) && issued_kind[e - 3] == 1) begin
      update_fifo_beats -= 2;
      pairs_issued--;
    end
    if (issue == 1)
      pairs_issued++;
    pairs_waiting += (push && pack_parity) - (issue == 1);
    pair_ready = pairs_waiting != 0;
    pack_count = count_next;
    pack_parity = parity_next;
    pack_pad = pad_next;
    if (update_fifo_beats > update_fifo_peak)
      update_fifo_peak = update_fifo_beats;
    if (update_fifo_beats > 8)
      fail($sformatf("%0d update beats held, more than the eight of the update FIFO", update_fifo_beats));
  endfunction

  // checks against the followed state, for the cycle that ends at edge e
  function automatic void reserve_check(int e);
    if (expect_known && s_axis_tready != expect_ready)
      fail($sformatf("s_axis_tready %0d in the slot that began at edge %0d, the update reserve gives %0d (%s)", s_axis_tready, e - 1, expect_ready, expect_reason));
    if (reserve_no_stall && expect_known && expect_reserve && s_axis_tvalid && !s_axis_tready)
      reserve_stalls++;
    expect_known = 0;
    if (m_axis_tvalid != port_full)
      fail($sformatf("m_axis_tvalid %0d, the egress model gives %0d", m_axis_tvalid, port_full));
    else if (m_axis_tvalid && m_axis_tready && (m_axis_tuser[5:4] == 2) != (port_kind == 1))
      fail($sformatf("egress beat of kind %0d where the egress model gives %s", m_axis_tuser[5:4], port_kind == 1 ? "an update beat" : "a header or data beat"));
  endfunction

  // register file

  function automatic bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        old_value[8 * i +: 8] = data[8 * i +: 8];
    return old_value;
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] address);
    case (address[11:2])
      10'h000: return ID_VALUE;
      10'h001: return {8'd0, 8'd8, 8'd16, 4'd0, 4'(num_dict)};
      10'h004: return shadow_lo;
      10'h005: return shadow_hi;
      10'h006: return live_lo;
      10'h007: return live_hi;
      default: return 0;
    endcase
  endfunction

  function automatic void register_write(int e, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    case (address[11:2])
      10'h002:
        if (strobe[0]) begin
          if (data[2]) begin
            live_lo = shadow_lo;
            live_hi = shadow_hi;
          end
          if (data[0]) begin
            if (reserve_on)
              marker_slot[marker_end(e)] = 1;
            flush_commands.push_back(e);
            pending_edge.push_back(e + 2);
            pending_clear.push_back(0);
            pending_write.push_back(e);
          end
          if (data[1]) begin
            pending_edge.push_back(e + 2);
            pending_clear.push_back(1);
            pending_write.push_back(e);
            if (core_seen && !core_in_reset && rst_n && !clear_active) begin
              clear_active = 1;
              ingress_open = 0;
              open_reference = e;
              open_after = e + 3;
              clear_window_from = e + 3;
              clear_window_until = e + 258;
              clear_busy_from = e + 5;
              clear_busy_until = e + 258;
            end
          end
        end
      10'h004: shadow_lo = merge(shadow_lo, data, strobe);
      10'h005: shadow_hi = merge(shadow_hi, data, strobe);
      default: ;
    endcase
  endfunction

  function automatic bit status_matches(int e, bit [31:0] value);
    bit busy_ok;
    bit empty_ok;
    bit sequence_ok;
    busy_ok = 0;
    empty_ok = 0;
    sequence_ok = 0;
    for (int d = 0; d <= 12; d++) begin
      int i;
      i = (e - d) % 32;
      if (history_edge[i] != e - d)
        continue;
      if (history_busy[i] == 2 || history_busy[i][0] == value[0])
        busy_ok = 1;
      if (history_empty[i] == 2 || history_empty[i][0] == value[1])
        empty_ok = 1;
      if (history_sequence[i] == value[31:16])
        sequence_ok = 1;
    end
    return busy_ok && empty_ok && sequence_ok && value[15:2] == 0;
  endfunction

  function automatic void record_status(int e);
    int i;
    i = e % 32;
    history_edge[i] = e;
    history_sequence[i] = model.sequence_number;
    if (!core_seen) begin
      history_busy[i] = 2;
      history_empty[i] = 2;
    end else if (core_in_reset) begin
      history_busy[i] = 1;
      history_empty[i] = 0;
      history_sequence[i] = 0;
    end else begin
      if (e <= core_reset_last + 256 || e >= clear_busy_from && e <= clear_busy_until)
        history_busy[i] = 1;
      else if (!ingress_open)
        history_busy[i] = 2;
      else
        history_busy[i] = 0;
      history_empty[i] = model.rows == 0 && model.hd_size() == 0 && model.up_size() == 0 && !m_axis_tvalid;
    end
  endfunction

  // monitor and drivers, every clk edge

  always @(posedge clk) begin : monitor
    int e;
    bit lite;
    bit core_low;
    bit lite_low;
    bit in_handshake;
    bit out_handshake;
    bit address_handshake;
    bit data_handshake;
    bit write_handshake;
    bit read_handshake;
    int misses_before;
    e = edge_count;
    lite = lite_clk;
    core_low = !rst_n;
    lite_low = lite && !lite_rst_n;
    in_handshake = s_axis_tvalid && s_axis_tready;
    out_handshake = m_axis_tvalid && m_axis_tready;

    if (e > watchdog_edges && !finished) begin
      fail($sformatf("watchdog at edge %0d", e));
      report();
    end

    // egress
    if (core_seen) begin
      if (hold_valid && hold_seen == e - 1) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata != hold_data || m_axis_tuser != hold_user || m_axis_tlast != hold_last)
          fail("egress beat changed while waiting for m_axis_tready");
      end
      if (drop_low)
        check_drop();
      if (m_axis_tvalid && core_in_reset)
        fail("m_axis_tvalid high during core reset");
      else if (out_handshake)
        egress_beat(e);
      if (meas_active && !m_axis_tready && e >= meas_close) begin
        meas_active = 0;
        abandoned_flushes++;
      end
    end
    hold_valid = m_axis_tvalid && !m_axis_tready && !core_low;
    hold_seen = e;
    hold_data = m_axis_tdata;
    hold_user = m_axis_tuser;
    hold_last = m_axis_tlast;

    // ingress
    if (core_seen) begin
      if (s_axis_tready && previous_tready)
        fail("s_axis_tready high in two consecutive cycles");
      if (s_axis_tready && e > core_reset_first && e <= ingress_closed_until)
        fail("s_axis_tready high before the dictionary clear after core reset can have ended");
      if (s_axis_tready && e >= clear_window_from && e <= clear_window_until)
        fail("s_axis_tready high before the dictionary clear command can have ended");
      foreach (flush_commands[i])
        if (s_axis_tready && (e == flush_commands[i] + 3 || e == flush_commands[i] + 4))
          fail($sformatf("s_axis_tready high in the close marker slot of the flush written at edge %0d", flush_commands[i]));
      if (s_axis_tready && !core_low) begin
        if (!phase_known) begin
          phase_known = 1;
          slot_parity = e % 2;
        end else if (e % 2 != slot_parity)
          fail("s_axis_tready high outside frame cycle 0");
        if (!ingress_open && e >= open_after) begin
          ingress_open = 1;
          if (clear_active)
            last_open_delay = e - open_reference;
          clear_active = 0;
        end
      end
      if (!ingress_open && core_reset_last >= 0 && e == core_reset_last + 273 && !core_in_reset && !core_low)
        fail("s_axis_tready still low 272 cycles after the last core reset edge");
      if (count_stalls && !core_low && phase_known && e % 2 == slot_parity && ingress_open && s_axis_tvalid && !s_axis_tready)
        stall_cycles++;
      if (in_handshake) begin
        if (core_low) begin
          if (core_in_reset)
            fail("record accepted during core reset");
          discarded_records++;
        end else begin
          accepted_total++;
          last_accept_edge = e;
          if (rate_window) begin
            if (rate_first < 0)
              rate_first = e;
            rate_last = e;
            rate_count++;
            rate_edges.push_back(e);
          end
          misses_before = model.misses;
          if (model.record(s_axis_tdata, {live_hi, live_lo})) begin
            block_closed(e);
            if (reserve_on)
              item_close[e] = 1;
          end else if (model.rows == 1)
            block_first_edge = e;
          if (reserve_on) begin
            item_kind[e] = 1;
            item_misses[e] = model.misses - misses_before;
            item_block[e] = model.closed_blocks - 1;
          end
        end
      end
    end
    previous_tready = s_axis_tready;

    // register file
    if (lite) begin
      address_handshake = s_axil_awvalid && s_axil_awready;
      data_handshake = s_axil_wvalid && s_axil_wready;
      read_handshake = s_axil_arvalid && s_axil_arready;
      if (lite_seen) begin
        if (lite_in_reset || e > lite_reset_first && e <= lite_reset_last + 2) begin
          if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
            fail("AXI4-Lite ready or response valid high during register reset");
        end else if (e > lite_reset_last + 2) begin
          if (s_axil_awready == (s_axil_bvalid || address_taken.size() > 0))
            fail($sformatf("s_axil_awready %0d with s_axil_bvalid %0d and %0d write address held", s_axil_awready, s_axil_bvalid, address_taken.size()));
          if (s_axil_wready == (s_axil_bvalid || data_taken.size() > 0))
            fail($sformatf("s_axil_wready %0d with s_axil_bvalid %0d and %0d write data held", s_axil_wready, s_axil_bvalid, data_taken.size()));
          if (s_axil_arready == s_axil_rvalid)
            fail($sformatf("s_axil_arready %0d with s_axil_rvalid %0d", s_axil_arready, s_axil_rvalid));
        end

        // responses
        if (b_state == 1 && !s_axil_bvalid && !lite_low) begin
          fail("s_axil_bvalid did not rise in the cycle after the write");
          b_state = 3;
        end
        if (b_state == 2 && !s_axil_bvalid && !lite_low) begin
          fail("s_axil_bvalid fell before s_axil_bready");
          b_state = 3;
        end
        if (s_axil_bvalid) begin
          if (b_state == 0)
            fail("s_axil_bvalid with no write");
          if (s_axil_bresp != 0)
            fail("s_axil_bresp not OKAY");
          if (s_axil_bready && b_state != 0)
            responses++;
          if (s_axil_bready)
            b_state = 0;
          else
            b_state = 2;
        end
        if (r_state == 1 && !s_axil_rvalid && !lite_low)
          fail("s_axil_rvalid did not rise in the cycle after the read");
        if (r_state == 2 && s_axil_rvalid && s_axil_rdata != r_held)
          fail("s_axil_rdata changed while waiting for s_axil_rready");
        if (s_axil_rvalid) begin
          r_held = s_axil_rdata;
          if (r_state == 0)
            fail("s_axil_rvalid with no read");
          if (s_axil_rresp != 0)
            fail("s_axil_rresp not OKAY");
          if (s_axil_rready && r_state != 0) begin
            check_read(s_axil_rdata);
            read_log.push_back(s_axil_rdata);
            r_state = 0;
          end else if (r_state != 0)
            r_state = 2;
        end

        // requests
        if (read_handshake) begin
          if (lite_low) begin
            if (lite_in_reset)
              fail("read accepted during register reset");
            reads_discarded++;
          end else begin
            r_address = s_axil_araddr;
            r_expected = register_value(s_axil_araddr);
            r_edge = e;
            r_state = 1;
            reads_issued++;
          end
          if (read_address_queue.size() > 0) begin
            void'(read_address_queue.pop_front());
            void'(read_at_queue.pop_front());
          end
        end

        // each half of a write on its own handshake, the write at the second
        if (address_handshake) begin
          if (lite_low && lite_in_reset)
            fail("write address accepted during register reset");
          address_taken.push_back(s_axil_awaddr);
          address_log.push_back(e);
          if (write_address_queue.size() > 0) begin
            void'(write_address_queue.pop_front());
            void'(address_at_queue.pop_front());
          end
        end
        if (data_handshake) begin
          if (lite_low && lite_in_reset)
            fail("write data accepted during register reset");
          data_taken.push_back(s_axil_wdata);
          strobe_taken.push_back(s_axil_wstrb);
          data_log.push_back(e);
          if (write_data_queue.size() > 0) begin
            void'(write_data_queue.pop_front());
            void'(write_strobe_queue.pop_front());
            void'(data_at_queue.pop_front());
          end
        end
        write_handshake = address_taken.size() > 0 && data_taken.size() > 0;
        if (write_handshake && read_handshake && !lite_low)
          same_edge_accesses++;
        if (write_handshake) begin
          bit [11:0] address;
          bit [31:0] data;
          bit [3:0] strobe;
          address = address_taken.pop_front();
          data = data_taken.pop_front();
          strobe = strobe_taken.pop_front();
          if (lite_low)
            writes_discarded++;
          else begin
            register_write(e, address, data, strobe);
            b_state = 1;
          end
          write_log.push_back(e);
          writes_done++;
        end
      end

      // register reset
      if (lite_low) begin
        if (!lite_in_reset) begin
          lite_reset_first = e;
          lite_resets++;
        end
        lite_seen = 1;
        lite_in_reset = 1;
        lite_reset_last = e;
        shadow_lo = MAP_LO_RESET;
        shadow_hi = MAP_HI_RESET;
        live_lo = MAP_LO_RESET;
        live_hi = MAP_HI_RESET;

        // the master drops the other half of a write whose first half the reset discards
        if (address_taken.size() > 0 && write_data_queue.size() > 0) begin
          void'(write_data_queue.pop_front());
          void'(write_strobe_queue.pop_front());
          void'(data_at_queue.pop_front());
          s_axil_wvalid <= 0;
        end
        if (data_taken.size() > 0 && write_address_queue.size() > 0) begin
          void'(write_address_queue.pop_front());
          void'(address_at_queue.pop_front());
          s_axil_awvalid <= 0;
        end
        if (address_taken.size() > 0 || data_taken.size() > 0) begin
          write_log.push_back(e);
          writes_done++;
          writes_discarded++;
        end
        address_taken.delete();
        data_taken.delete();
        strobe_taken.delete();
        b_state = 0;
        r_state = 0;
      end else
        lite_in_reset = 0;
    end

    // commands reach the ingress
    while (pending_edge.size() > 0 && pending_edge[0] <= e) begin
      int write_edge;
      bit clear;
      void'(pending_edge.pop_front());
      clear = pending_clear.pop_front();
      write_edge = pending_write.pop_front();
      if (clear)
        model.clear_dictionaries();
      else if (model.close()) begin
        block_closed(marker_end(write_edge));
        if (reserve_on) begin
          item_kind[marker_end(write_edge)] = 2;
          item_misses[marker_end(write_edge)] = 0;
          item_close[marker_end(write_edge)] = 1;
          item_block[marker_end(write_edge)] = model.closed_blocks - 1;
        end
      end
    end
    while (flush_commands.size() > 0 && flush_commands[0] + 4 < e)
      void'(flush_commands.pop_front());

    // core reset
    if (core_low) begin
      if (!core_in_reset) begin
        core_reset_first = e;
        core_resets++;
      end
      core_seen = 1;
      core_in_reset = 1;
      core_reset_last = e;
      ingress_open = 0;
      clear_active = 1;
      open_reference = e;
      open_after = e + 1;
      clear_busy_from = -1;
      clear_busy_until = -1;
      ingress_closed_until = e + 256;
      phase_known = 0;
      hd_pair_open = 0;
      up_pair_open = 0;
      if (meas_active) begin
        meas_active = 0;
        abandoned_flushes++;
      end
      model.reset();
    end else
      core_in_reset = 0;

    record_status(e);

    if (reserve_on) begin
      reserve_check(e);
      reserve_step(e);
    end

    // reset pins
    if (e + 1 == core_reset_start)
      rst_n <= 0;
    if (e + 1 == core_reset_start + core_reset_length)
      rst_n <= 1;
    if (lite && e + 2 == lite_reset_start)
      lite_rst_n <= 0;
    if (lite && e + 2 == lite_reset_start + 2 * lite_reset_length)
      lite_rst_n <= 1;

    // ingress driver
    if (in_handshake && ingress_queue.size() > 0)
      void'(ingress_queue.pop_front());
    if (s_axis_tvalid && !in_handshake)
      ;
    else if (ingress_enable && ingress_queue.size() > 0 && e + 1 >= ingress_start && $urandom % 100 >= ingress_gap) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= ingress_queue[0];
    end else
      s_axis_tvalid <= 0;

    // egress ready
    drop_low = ready_mode == 4 && (e + 1 == drop_edge || drop_armed);
    case (ready_mode)
      0: m_axis_tready <= 1;
      1: m_axis_tready <= m_axis_tvalid && !m_axis_tready;
      2: m_axis_tready <= $urandom % 100 >= ready_low_percent;
      4: m_axis_tready <= !drop_low;
      default: m_axis_tready <= 0;
    endcase

    // register driver
    if (lite) begin
      if (s_axil_awvalid && !address_handshake)
        ;
      else if (write_address_queue.size() > 0 && e + 2 >= address_at_queue[0]) begin
        s_axil_awvalid <= 1;
        s_axil_awaddr <= write_address_queue[0];
      end else begin
        // a half is inverted on the port once taken, so a write that used the port instead of its held half goes astray
        s_axil_awvalid <= 0;
        if (address_handshake)
          s_axil_awaddr <= ~s_axil_awaddr;
      end
      if (s_axil_wvalid && !data_handshake)
        ;
      else if (write_data_queue.size() > 0 && e + 2 >= data_at_queue[0]) begin
        s_axil_wvalid <= 1;
        s_axil_wdata <= write_data_queue[0];
        s_axil_wstrb <= write_strobe_queue[0];
      end else begin
        s_axil_wvalid <= 0;
        if (data_handshake) begin
          s_axil_wdata <= ~s_axil_wdata;
          s_axil_wstrb <= ~s_axil_wstrb;
        end
      end
      if (s_axil_arvalid && !read_handshake)
        ;
      else if (read_address_queue.size() > 0 && e + 2 >= read_at_queue[0]) begin
        s_axil_arvalid <= 1;
        s_axil_araddr <= read_address_queue[0];
      end else
        s_axil_arvalid <= 0;
      s_axil_bready <= bready_mode == 0 || bready_mode == 1 && $urandom % 2 == 1;
      s_axil_rready <= rready_mode == 0 || rready_mode == 1 && $urandom % 2 == 1;
    end

    if (errors > 25 && !finished)
      report();
  end

  function automatic void check_read(bit [31:0] data);
    if (r_address[11:2] == 10'h001 && num_dict == 0) begin
      if (data[31:4] != {8'd0, 8'd8, 8'd16, 4'd0} || data[3:0] < 3 || data[3:0] > 6)
        fail($sformatf("CONFIG reads %h", data));
      else begin
        num_dict = data[3:0];
        model.num_dict = num_dict;
      end
    end else if (r_address[11:2] == 10'h003) begin
      if (!status_matches(r_edge, data))
        fail($sformatf("STATUS reads %h at edge %0d, model sequence %0d", data, r_edge, model.sequence_number));
    end else if (data != r_expected)
      fail($sformatf("register %h reads %h, expected %h", r_address, data, r_expected));
  endfunction

  // run end

  function automatic void report();
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  // test helpers

  task automatic wait_edges(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_edge(int target);
    while (edge_count < target)
      @(posedge clk);
  endtask

  function automatic int next_lite_edge(int target);
    return target % 2 == 1 ? target : target + 1;
  endfunction

  // skew is the number of lite_clk cycles by which the data follows the address, negative for data first
  task automatic post_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int at = 0, int skew = 0);
    int start;
    start = at > edge_count ? at : edge_count;
    write_address_queue.push_back(address);
    address_at_queue.push_back(skew < 0 ? start - 2 * skew : start);
    write_data_queue.push_back(data);
    write_strobe_queue.push_back(strobe);
    data_at_queue.push_back(skew > 0 ? start + 2 * skew : start);
    writes_posted++;
  endtask

  task automatic post_read(bit [11:0] address, int at = 0);
    read_address_queue.push_back(address);
    read_at_queue.push_back(at);
  endtask

  // a write and its response, gives the edge of the handshake
  task automatic lite_write(bit [11:0] address, bit [31:0] data, output int write_edge, input bit [3:0] strobe = 4'hF, input int at = 0);
    int target;
    int limit;
    post_write(address, data, strobe, at);
    target = writes_posted;
    limit = edge_count + 2000 + (at > edge_count ? at - edge_count : 0);
    while (writes_done < target && edge_count < limit)
      @(posedge clk);
    if (writes_done < target) begin
      fail($sformatf("write to %h not accepted", address));
      write_edge = -1;
      return;
    end
    write_edge = write_log[target - 1];
    while ((b_state != 0 || s_axil_bvalid) && edge_count < limit)
      @(posedge clk);
  endtask

  function automatic string split_name(bit [11:0] address, int skew);
    if (skew == 0)
      return $sformatf("write to %h with address and data at one edge", address);
    return $sformatf("write to %h with its data %0d cycles %s its address", address, skew > 0 ? skew : -skew, skew > 0 ? "after" : "before");
  endfunction

  // a write whose data handshake comes skew lite_clk cycles after its address
  // handshake, answered after s_axil_bready has been held low for hold cycles
  task automatic split_write(bit [11:0] address, bit [31:0] data, int skew, int hold);
    int target;
    int answered;
    int limit;
    int address_edge;
    int data_edge;
    int last_edge;
    answered = responses;
    bready_mode = hold > 0 ? 2 : 0;
    post_write(address, data, 4'hF, next_lite_edge(edge_count + 4), skew);
    target = writes_posted;
    limit = edge_count + 400;
    while (writes_done < target && edge_count < limit)
      @(posedge clk);
    if (writes_done < target) begin
      fail($sformatf("%s not performed", split_name(address, skew)));
      bready_mode = 0;
      return;
    end

    // handshakes and the edge of the write
    address_edge = address_log[address_log.size() - 1];
    data_edge = data_log[data_log.size() - 1];
    last_edge = address_edge > data_edge ? address_edge : data_edge;
    if (data_edge - address_edge != 2 * skew)
      fail($sformatf("%s: address taken at edge %0d and data at %0d", split_name(address, skew), address_edge, data_edge));
    if (write_log[target - 1] != last_edge)
      fail($sformatf("%s performed at edge %0d, its second half taken at %0d", split_name(address, skew), write_log[target - 1], last_edge));

    // response
    wait_edges(2 * hold);
    bready_mode = 0;
    while ((b_state != 0 || s_axil_bvalid) && edge_count < limit)
      @(posedge clk);
    if (b_state != 0 || s_axil_bvalid)
      fail($sformatf("%s not answered", split_name(address, skew)));
    else if (responses != answered + 1)
      fail($sformatf("%s answered %0d times", split_name(address, skew), responses - answered));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int write_edge;
    lite_write(address, data, write_edge, strobe);
  endtask

  task automatic lite_read(bit [11:0] address, output bit [31:0] data);
    int target;
    int limit;
    target = read_log.size() + 1;
    post_read(address);
    limit = edge_count + 2000;
    while (read_log.size() < target && edge_count < limit)
      @(posedge clk);
    if (read_log.size() < target) begin
      fail($sformatf("read of %h not answered", address));
      data = 0;
      return;
    end
    data = read_log[target - 1];
  endtask

  task automatic wait_ingress_idle(int limit = 20000);
    limit = edge_count + limit;
    while ((ingress_queue.size() > 0 || s_axis_tvalid) && edge_count < limit)
      @(posedge clk);
    if (ingress_queue.size() > 0)
      fail($sformatf("%0d records still waiting at the ingress", ingress_queue.size()));
  endtask

  task automatic wait_accepted(int count, int limit = 20000);
    limit = edge_count + limit;
    while (accepted_total < count && edge_count < limit)
      @(posedge clk);
    if (accepted_total < count)
      fail($sformatf("only %0d of %0d records accepted", accepted_total, count));
  endtask

  task automatic wait_open(int limit = 2000);
    limit = edge_count + limit;
    while (!ingress_open && edge_count < limit)
      @(posedge clk);
    if (!ingress_open)
      fail("ingress did not open");
  endtask

  task automatic wait_drained(int limit = 20000);
    int quiet;
    limit = edge_count + limit;
    quiet = 0;
    while (quiet < 12 && edge_count < limit) begin
      @(posedge clk);
      if (model.hd_size() == 0 && model.up_size() == 0 && !m_axis_tvalid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 12)
      fail($sformatf("egress not drained: %0d header and data beats and %0d update beats due", model.hd_size(), model.up_size()));
  endtask

  task automatic flush_and_drain();
    wait_ingress_idle();
    if (model.rows > 0)
      write_register(CONTROL_ADDR, FLUSH);
    wait_drained();
  endtask

  task automatic check_status_idle();
    bit [31:0] value;
    wait_edges(8);
    lite_read(STATUS_ADDR, value);
    if (value != {model.sequence_number, 16'h0002})
      fail($sformatf("STATUS reads %h when idle, expected %h", value, {model.sequence_number, 16'h0002}));
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected);
    bit [31:0] value;
    lite_read(address, value);
    if (value != expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic commit_map(bit [63:0] map);
    write_register(MAP_LO_ADDR, map[31:0]);
    write_register(MAP_HI_ADDR, map[63:32]);
    write_register(CONTROL_ADDR, COMMIT);
  endtask

  // record values
  class record_source;
    bit [31:0] hot_pool [0:5][0:HOT - 1];
    bit [31:0] hit_pool [0:5][0:127];
    bit [31:0] previous_field [0:15];
    bit [31:0] older_field [0:15];
    bit [31:0] case_values [$];
    bit used_value [bit [31:0]];


    function bit [31:0] value_in_set(bit [31:0] value, bit [7:0] set);
      value[7:0] = value[7:0] ^ hce_model::hash(value) ^ set;
      return value;
    endfunction

    function bit [31:0] fresh_value();
      bit [31:0] value;
      do
        value = $urandom;
      while (used_value.exists(value));
      used_value[value] = 1;
      return value;
    endfunction

    function bit [31:0] fresh_in_set(bit [7:0] set);
      bit [31:0] value;
      do
        value = value_in_set($urandom, set);
      while (used_value.exists(value));
      used_value[value] = 1;
      return value;
    endfunction

    function bit [31:0] raw_value();
      case ($urandom % 8)
        0: return 0;
        1: return 32'hFFFFFFFF;
        2: return $urandom % 16;
        3: return 32'hFFFFFFF0 | $urandom % 16;
        default: return $urandom;
      endcase
    endfunction

    function bit [511:0] assemble(bit [31:0] field [0:15]);
      bit [511:0] record;
      for (int f = 0; f < 16; f++) begin
        record[32 * f +: 32] = field[f];
        older_field[f] = previous_field[f];
        previous_field[f] = field[f];
      end
      return record;
    endfunction

    // repeated, in-flight and new dictionary values
    function bit [511:0] mixed_record();
      bit [31:0] field [0:15];
      for (int f = 0; f < 16; f++) begin
        int pick;
        pick = $urandom % 100;
        if (f >= 6)
          field[f] = raw_value();
        else if (pick < 40)
          field[f] = hot_pool[f][$urandom % HOT];
        else if (pick < 60)
          field[f] = previous_field[f];
        else if (pick < 70)
          field[f] = older_field[f];
        else if (pick < 85)
          field[f] = fresh_in_set(hce_model::hash(previous_field[f]));
        else
          field[f] = fresh_value();
      end
      return assemble(field);
    endfunction

    // every dictionary value new, often in the set of the previous record
    function bit [511:0] miss_record();
      bit [31:0] field [0:15];
      for (int f = 0; f < 16; f++)
        if (f >= 6)
          field[f] = raw_value();
        else if ($urandom % 100 < 50)
          field[f] = fresh_in_set(hce_model::hash(previous_field[f]));
        else
          field[f] = fresh_value();
      return assemble(field);
    endfunction

    // values of the hit pool, which alone use sets 0 to 127
    function bit [511:0] hit_record();
      bit [31:0] field [0:15];
      for (int f = 0; f < 16; f++)
        field[f] = f < 6 ? hit_pool[f][$urandom % 128] : raw_value();
      return assemble(field);
    endfunction

    // misses confined to sets 128 to 255
    function bit [511:0] upper_miss_record();
      bit [31:0] field [0:15];
      for (int f = 0; f < 16; f++)
        field[f] = f < 6 ? fresh_in_set(8'(128 + $urandom % 128)) : raw_value();
      return assemble(field);
    endfunction

    // each dictionary value a hit in the pool or a miss outside its sets
    function bit [511:0] hit_or_miss_record();
      bit [31:0] field [0:15];
      for (int f = 0; f < 16; f++)
        if (f >= 6)
          field[f] = raw_value();
        else if ($urandom % 2)
          field[f] = hit_pool[f][$urandom % 128];
        else
          field[f] = fresh_in_set(8'(128 + $urandom % 128));
      return assemble(field);
    endfunction

    function bit [511:0] pool_record(int index);
      bit [31:0] field [0:15];
      for (int f = 0; f < 16; f++)
        field[f] = f < 6 ? hit_pool[f][index % 128] : raw_value();
      return assemble(field);
    endfunction

    function bit [511:0] case_record(int index);
      bit [31:0] field [0:15];
      for (int f = 0; f < 16; f++)
        field[f] = f < 6 ? case_values[(index + f) % case_values.size()] : raw_value();
      return assemble(field);
    endfunction

    function bit [63:0] random_map();
      bit [63:0] map;
      for (int j = 0; j < 16; j++)
        map[4 * j +: 4] = $urandom % 16;
      return map;
    endfunction

    function bit [63:0] permuted_map();
      bit [3:0] entry [0:15];
      bit [63:0] map;
      for (int j = 0; j < 16; j++)
        entry[j] = j;
      for (int j = 15; j > 0; j--) begin
        int k;
        bit [3:0] swap;
        k = $urandom % (j + 1);
        swap = entry[j];
        entry[j] = entry[k];
        entry[k] = swap;
      end
      for (int j = 0; j < 16; j++)
        map[4 * j +: 4] = entry[j];
      return map;
    endfunction

    function void fill_pools();
      for (int f = 0; f < 6; f++) begin
        for (int i = 0; i < HOT; i++)
          hot_pool[f][i] = fresh_value();
        for (int i = 0; i < 128; i++)
          hit_pool[f][i] = fresh_in_set(8'(i));
        previous_field[f] = hot_pool[f][0];
        older_field[f] = hot_pool[f][1];
      end
    endfunction
  endclass

  record_source source = new();

  task automatic push_records(int count, int kind);
    for (int i = 0; i < count; i++)
      case (kind)
        0: ingress_queue.push_back(source.mixed_record());
        1: ingress_queue.push_back(source.miss_record());
        2: ingress_queue.push_back(source.hit_record());
        3: ingress_queue.push_back(source.upper_miss_record());
        5: ingress_queue.push_back(source.pool_record(i));
        6: ingress_queue.push_back(source.hit_or_miss_record());
        default: ingress_queue.push_back(source.case_record(i));
      endcase
  endtask

  task automatic load_cases();
    for (int i = 0; i < 64; i++)
      hash_case[i] = 32'hFFFFFFFF;
    $readmemh("tests/cases/hash_sets.hex", hash_case);
    hash_cases = 0;
    while (hash_cases < 32 && hash_case[2 * hash_cases + 1] <= 255) begin
      if (model.hash(hash_case[2 * hash_cases]) != hash_case[2 * hash_cases + 1][7:0])
        fail($sformatf("model sets value %h to %h, the case list to %h", hash_case[2 * hash_cases], model.hash(hash_case[2 * hash_cases]), hash_case[2 * hash_cases + 1]));
      source.used_value[hash_case[2 * hash_cases]] = 1;
      source.case_values.push_back(hash_case[2 * hash_cases]);
      hash_cases++;
    end
    if (hash_cases < 8)
      fail("hash case list tests/cases/hash_sets.hex not read");
    source.fill_pools();
  endtask

  // first reset and the configuration read
  task automatic start_run();
    bit [31:0] value;
    post_read(CONFIG_ADDR, lite_reset_start + 2);
    post_read(ID_ADDR, lite_reset_start + 2);
    wait_edge(lite_reset_start + 2 * lite_reset_length + 1);
    while (read_log.size() < 2 && edge_count < 200)
      @(posedge clk);
    if (read_log.size() < 2) begin
      fail("no answer to the first register reads");
      report();
    end
    if (num_dict == 0) begin
      fail("NUM_DICT not read from CONFIG");
      report();
    end
    note($sformatf("NUM_DICT %0d", num_dict));
    wait_open();
  endtask

  task automatic finish_run();
    flush_and_drain();
    check_status_idle();
    wait_edges(4);
    if (model.hd_size() != 0 || model.up_size() != 0)
      fail("beats still due at the end of the run");
    note($sformatf("%0d records, %0d blocks, %0d header and data beats, %0d update beats", accepted_total, closed_total, hd_beats, up_beats));
    note($sformatf("dictionary hits %0d, misses %0d, evictions %0d, update records %0d, padding records %0d", model.hits, model.misses, model.evictions, model.update_records, model.padding_records));
    note($sformatf("core resets %0d, register resets %0d, discarded records %0d, writes %0d and reads %0d", core_resets, lite_resets, discarded_records, writes_discarded, reads_discarded));
    note($sformatf("flush latency measured on %0d flushes, not on %0d", measured_flushes, abandoned_flushes));
  endtask

  task automatic print_latency();
    if (measured_reads == 0) begin
      fail("no flush read was measured");
      return;
    end
    $display("FIGURE flush_latency_cycles %0d", latency_max);
    for (int b = 0; b < 8; b++) begin
      if (bank_reads[b] == 0)
        fail($sformatf("bank %0d: no read measured", b));
      if (bank_bad[b])
        fail($sformatf("bank %0d: wrong data in a measured read", b));
      $display("bank %0d flush latency %0d", b, bank_latency[b]);
    end
    note($sformatf("%0d reads measured over %0d flushes, latency %0d to %0d", measured_reads, measured_flushes, latency_min, latency_max));
  endtask

  task automatic print_rate();
    int frames;
    real rate;
    frames = (rate_last - rate_first) / 2 + 1;
    rate = rate_count * 1000.0 / (2.0 * frames);
    $display("FIGURE mrecords_per_s %0.1f", rate);
    $display("FIGURE ingress_stall_cycles %0d", stall_cycles);
    if (stall_cycles != 0)
      fail($sformatf("%0d ingress stall cycles", stall_cycles));
    if (rate_count * 1000 != 500 * 2 * frames)
      fail($sformatf("%0d records in %0d frames", rate_count, frames));
  endtask

  // sustained workload

  task automatic test_workload(int kind);
    watchdog_edges = 6000;
    ingress_enable = 0;
    if (kind == 0) begin
      push_records(hash_cases, 4);
      push_records(1024 - hash_cases, 0);
    end else
      push_records(1024, 1);
    wait_edge(edge_count + 2);
    rate_window = 1;
    count_stalls = 1;
    ingress_enable = 1;
    wait_ingress_idle();
    rate_window = 0;
    count_stalls = 0;
    wait_drained();
    if (model.closed_blocks < 4)
      fail("fewer than four blocks closed");
    if (model.evictions == 0)
      fail("no eviction in the workload");
    print_rate();
    print_latency();
  endtask

  // early close by the flush command

  task automatic test_close();
    int write_edge;
    int target;
    int base;
    watchdog_edges = 9000;

    // no rows
    write_register(CONTROL_ADDR, FLUSH);
    wait_edges(40);
    if (closed_total != 0)
      fail("flush of an empty block closed a block");

    // one row, then an odd count
    push_records(1, 0);
    wait_ingress_idle();
    wait_edges(6);
    write_register(CONTROL_ADDR, FLUSH);
    wait_drained();
    push_records(37, 0);
    wait_ingress_idle();
    write_register(CONTROL_ADDR, FLUSH);
    wait_drained();

    // flush while records stream, then during the other set's flush
    base = closed_total;
    push_records(700, 0);
    wait_accepted(accepted_total + 101);
    write_register(CONTROL_ADDR, FLUSH);
    while (closed_total < base + 2 && edge_count < watchdog_edges)
      @(posedge clk);
    wait_edges(100);
    lite_write(CONTROL_ADDR, FLUSH, write_edge);
    wait_edges(6);
    note($sformatf("flush at edge %0d during the other set's flush closed a block of %0d rows", write_edge, last_close_rows));
    wait_ingress_idle();
    flush_and_drain();

    // flush and clear together, then two flushes back to back
    push_records(60, 0);
    wait_accepted(accepted_total + 30);
    write_register(CONTROL_ADDR, FLUSH | CLEAR);
    wait_ingress_idle();
    post_write(CONTROL_ADDR, FLUSH);
    post_write(CONTROL_ADDR, FLUSH);
    wait_drained();
    push_records(40, 0);
    wait_accepted(accepted_total + 20);
    post_write(CONTROL_ADDR, FLUSH);
    post_write(CONTROL_ADDR, FLUSH);
    wait_ingress_idle();
    flush_and_drain();

    // marker just before and just after the 256th record of a block
    for (int round = 0; round < 2; round++) begin
      int last_row;
      push_records(300, 0);
      wait_accepted(accepted_total + 200);
      wait_edges(2);
      last_row = last_accept_edge + 2 * (256 - model.rows);
      target = next_lite_edge(last_row - 4 + 2 * round);
      lite_write(CONTROL_ADDR, FLUSH, write_edge, 4'hF, target);
      wait_edges(6);
      note($sformatf("flush at edge %0d, 256th record due at %0d, block closed with %0d rows", write_edge, last_row, last_close_rows));
      wait_ingress_idle();
      flush_and_drain();
    end
  endtask

  // egress backpressure

  task automatic test_backpressure();
    int base;
    int accepted;
    watchdog_edges = 12000;

    // every beat waits one cycle
    ready_mode = 1;
    push_records(512, 0);
    wait_ingress_idle();
    wait_drained();
    note("every beat waited one cycle");

    // random single-cycle drops
    ready_mode = 2;
    ready_low_percent = 30;
    push_records(256, 0);
    wait_ingress_idle();
    wait_drained();
    note("random single-cycle drops");

    // ready held low from inside one flush until the next block has closed
    ready_mode = 0;
    base = closed_total;
    push_records(128, 5);
    push_records(384, 2);
    while (closed_total < base + 1 && edge_count < watchdog_edges)
      @(posedge clk);
    wait_edges(100);
    ready_mode = 3;
    while (closed_total < base + 2 && edge_count < watchdog_edges)
      @(posedge clk);
    note("block closed while m_axis_tready held low");
    wait_edges(200);
    ready_mode = 0;
    wait_drained();

    // update records pile up behind a stopped egress
    ready_mode = 3;
    accepted = accepted_total;
    push_records(200, 3);
    wait_edges(600);
    note($sformatf("%0d records accepted while the egress was stopped", accepted_total - accepted));
    ready_mode = 2;
    ready_low_percent = 50;
    wait_ingress_idle();
    ready_mode = 0;
    flush_and_drain();
  endtask

  // one-cycle drop of m_axis_tready at every header and data beat position of a flush

  task automatic test_ready_drop();
    int missing;
    watchdog_edges = 60000;

    // dictionaries loaded with the hit pool, its update records sent
    push_records(128, 5);
    push_records(128, 2);
    wait_ingress_idle();
    wait_drained();

    // full blocks of hits, so that no update beat moves the schedule, with
    // drops at positions r, r + 34 and so on in flush r
    ready_mode = 4;
    drop_mode = 1;
    while (drop_next < DROP_SPACING && edge_count < watchdog_edges) begin
      if (ingress_queue.size() < 64)
        push_records(256, 2);
      wait_edges(32);
    end
    wait_ingress_idle();
    wait_drained();
    missing = 0;
    for (int q = 0; q < BLOCK_BEATS; q++)
      if (!drop_done[q]) begin
        if (missing == 0)
          fail($sformatf("no drop at beat %0d of a flush", q));
        missing++;
      end
    note($sformatf("drops at %0d of %0d header and data beat positions, %0d drops in %0d flushes, last beat of a flush at most %0d cycles late", BLOCK_BEATS - missing, BLOCK_BEATS, drop_count, drop_flushes, drop_delay));

    // all-miss records, one drop in each flush at a moving offset, until drops have met both beats of an update pair
    drop_mode = 2;
    drop_flushes = 0;
    while ((drop_update_first == 0 || drop_update_second == 0) && drop_flushes < 48 && edge_count < watchdog_edges) begin
      if (ingress_queue.size() < 64)
        push_records(256, 1);
      wait_edges(32);
    end
    wait_ingress_idle();
    ready_mode = 0;
    drop_mode = 0;
    note($sformatf("all-miss flushes: %0d drops, on %0d header or data beats, %0d first and %0d second beats of update pairs", drop_flushes, drop_data, drop_update_first, drop_update_second));
    if (drop_update_first == 0 || drop_update_second == 0)
      fail("no drop met the first and the second beat of an update pair");
  endtask

  // field map and commit

  task automatic test_map();
    int write_edge;
    int at;
    int parity;
    bit [63:0] map;
    watchdog_edges = 12000;

    // one word written, a block starts, the other word and the commit
    map = source.permuted_map();
    write_register(MAP_LO_ADDR, map[31:0]);
    push_records(40, 0);
    wait_accepted(accepted_total + 5);
    write_register(MAP_HI_ADDR, map[63:32]);
    write_register(CONTROL_ADDR, COMMIT);
    wait_ingress_idle();
    flush_and_drain();
    push_records(30, 0);
    wait_ingress_idle();
    flush_and_drain();
    check_register(LIVE_LO_ADDR, map[31:0]);
    check_register(LIVE_HI_ADDR, map[63:32]);

    // shadow written without commit
    write_register(MAP_LO_ADDR, 32'h01234567);
    push_records(20, 0);
    wait_ingress_idle();
    flush_and_drain();

    // commit around the first record of a block, then again after a reset of odd length
    for (int offset = -3; offset <= 6; offset++) begin
      int accept;
      if (offset == 4) begin
        parity = slot_parity;
        for (int length = 3; length >= 2 && slot_parity == parity; length--) begin
          core_reset_at(edge_count + 4, length);
          wait_open();
        end
      end
      if (offset == -3 || offset == 4)
        note(slot_parity ? "records are accepted at lite_clk edges" : "records are accepted between lite_clk edges");
      map = $urandom % 2 ? source.random_map() : source.permuted_map();
      write_register(MAP_LO_ADDR, map[31:0]);
      write_register(MAP_HI_ADDR, map[63:32]);
      wait_drained();
      accept = edge_count + 20;
      if (phase_known && accept % 2 != slot_parity)
        accept++;
      ingress_enable = 0;
      push_records(3, 0);
      ingress_start = accept - 1;
      ingress_enable = 1;
      at = next_lite_edge(accept - (offset > 3 ? offset - 5 : offset));
      lite_write(CONTROL_ADDR, COMMIT, write_edge, 4'hF, at);
      wait_ingress_idle();
      note($sformatf("commit at edge %0d, first record of the block at %0d", write_edge, block_first_edge));
      ingress_start = 0;
      wait_ingress_idle();
      flush_and_drain();
    end

    // commit and flush in one write while records stream
    map = source.permuted_map();
    write_register(MAP_LO_ADDR, map[31:0]);
    write_register(MAP_HI_ADDR, map[63:32]);
    push_records(60, 0);
    wait_accepted(accepted_total + 25);
    write_register(CONTROL_ADDR, COMMIT | FLUSH);
    wait_ingress_idle();
    flush_and_drain();

    // a map that feeds one field to several columns
    commit_map(64'h3333_0000_5555_3303);
    push_records(50, 0);
    wait_ingress_idle();
    flush_and_drain();
    commit_map({MAP_HI_RESET, MAP_LO_RESET});
  endtask

  // resets

  // a core reset of the given length whose first edge is at edge first
  task automatic core_reset_at(int first, int length);
    core_reset_start = first;
    core_reset_length = length;
    wait_edge(first + length + 1);
  endtask

  task automatic lite_reset_at(int first, int length);
    lite_reset_start = next_lite_edge(first);
    lite_reset_length = length;
    wait_edge(lite_reset_start + 2 * length + 1);
  endtask

  // next edge that ends a frame cycle 0, at or after target
  function automatic int slot_edge(int target);
    if (!phase_known)
      return target;
    return target % 2 == slot_parity ? target : target + 1;
  endfunction

  task automatic after_core_reset();
    bit [31:0] value;
    lite_read(STATUS_ADDR, value);
    wait_open();
    note($sformatf("ingress open %0d cycles after the last core reset edge", last_open_delay));
  endtask

  task automatic test_reset_core();
    int write_edge;
    int first;
    bit [31:0] value;
    watchdog_edges = 14000;
    commit_map(source.permuted_map());

    // ready high in the cycle after the first reset edge
    push_records(300, 0);
    wait_accepted(accepted_total + 40);
    first = slot_edge(edge_count + 4) + 1;
    core_reset_at(first, 2);
    lite_read(STATUS_ADDR, value);
    after_core_reset();

    // a record handshake at the first reset edge
    wait_accepted(accepted_total + 30);
    first = slot_edge(edge_count + 4);
    core_reset_at(first, 2);
    if (discarded_records == 0)
      note("no record at the first reset edge");
    after_core_reset();

    // during a flush, three cycles long
    wait_accepted(accepted_total + 100);
    write_register(CONTROL_ADDR, FLUSH);
    wait_edges(60);
    core_reset_at(edge_count + 3, 3);
    after_core_reset();

    // status read inside a long reset
    wait_accepted(accepted_total + 20);
    first = edge_count + 3;
    post_read(STATUS_ADDR, next_lite_edge(first + 20));
    core_reset_at(first, 30);
    wait_edges(4);
    if (read_log.size() == 0 || read_log[read_log.size() - 1] != 32'h00000001)
      fail("STATUS not 00000001 during core reset");
    after_core_reset();

    // during backpressure, then again during the dictionary clear
    wait_accepted(accepted_total + 60);
    ready_mode = 3;
    write_register(CONTROL_ADDR, FLUSH);
    wait_edges(40);
    core_reset_at(edge_count + 3, 2);
    ready_mode = 0;
    wait_edges(100);
    core_reset_at(edge_count + 3, 2 + $urandom % 4);
    after_core_reset();
    check_register(LIVE_LO_ADDR, live_lo);

    // in each cycle of a command transfer
    for (int offset = 0; offset < 4; offset++) begin
      int at;
      wait_ingress_idle();
      push_records(40, 0);
      wait_accepted(accepted_total + 20);
      at = next_lite_edge(edge_count + 6);
      core_reset_start = at + offset;
      core_reset_length = 2;
      lite_write(CONTROL_ADDR, offset % 2 == 0 ? FLUSH : CLEAR, write_edge, 4'hF, at);
      wait_edge(at + offset + 3);
      note($sformatf("command at edge %0d, core reset from edge %0d", write_edge, core_reset_first));
      after_core_reset();
    end
    wait_ingress_idle();
    push_records(30, 0);
  endtask

  task automatic test_reset_lite();
    int write_edge;
    int at;
    bit [63:0] map;
    watchdog_edges = 9000;
    map = source.permuted_map();
    commit_map(map);
    push_records(400, 0);
    wait_accepted(accepted_total + 20);

    // block keeps its map across a register reset, the next one takes the reset map
    lite_reset_at(edge_count + 4, 2);
    check_register(LIVE_LO_ADDR, MAP_LO_RESET);
    check_register(MAP_HI_ADDR, MAP_HI_RESET);
    wait_accepted(accepted_total + 20);
    write_register(CONTROL_ADDR, FLUSH);

    // write handshake at the first reset edge is discarded
    commit_map(map);
    at = next_lite_edge(edge_count + 6);
    post_write(MAP_LO_ADDR, 32'h11111111, 4'hF, at);
    lite_reset_at(at, 2);
    if (writes_discarded != 1)
      fail("no write handshake at the first register reset edge");
    check_register(MAP_LO_ADDR, MAP_LO_RESET);
    check_register(LIVE_LO_ADDR, MAP_LO_RESET);

    // read handshake at the first reset edge is discarded
    at = next_lite_edge(edge_count + 6);
    post_read(ID_ADDR, at);
    lite_reset_at(at, 2);
    if (reads_discarded != 1)
      fail("no read handshake at the first register reset edge");
    check_register(ID_ADDR, ID_VALUE);

    // responses waiting when the reset comes
    bready_mode = 2;
    rready_mode = 2;
    post_write(MAP_HI_ADDR, 32'h22222222);
    post_read(CONFIG_ADDR);
    wait_edges(12);
    lite_reset_at(edge_count + 3, 3);
    bready_mode = 0;
    rready_mode = 0;
    check_register(MAP_HI_ADDR, MAP_HI_RESET);

    // accesses presented through the reset, taken in the first cycle after it
    at = next_lite_edge(edge_count + 6);
    post_read(LIVE_HI_ADDR, at + 2);
    post_write(MAP_LO_ADDR, 32'h0F0F0F0F, 4'hF, at + 2);
    lite_reset_at(at, 2);
    wait_edges(8);
    if (read_log.size() == 0 || read_log[read_log.size() - 1] != MAP_HI_RESET)
      fail("read presented through the register reset not answered");
    if (write_log.size() == 0 || write_log[write_log.size() - 1] != lite_reset_last + 4)
      fail("write presented through the register reset not taken in the first cycle after it");
    check_register(MAP_LO_ADDR, 32'h0F0F0F0F);

    // half of a write held when the reset comes, then a write after it
    for (int skew = -3; skew <= 3; skew += 6) begin
      at = next_lite_edge(edge_count + 6);
      post_write(MAP_LO_ADDR, 32'h3C3C3C3C, 4'hF, at, skew);
      lite_reset_at(at + 2, 2);
      write_register(MAP_HI_ADDR, 32'h5A5A5A5A);
      check_register(MAP_LO_ADDR, MAP_LO_RESET);
      check_register(MAP_HI_ADDR, 32'h5A5A5A5A);
    end
    if (writes_discarded != 3)
      fail($sformatf("%0d writes discarded by register resets, expected 3", writes_discarded));

    // flush and commit in the cycles of their transfer
    for (int offset = 0; offset < 2; offset++) begin
      wait_accepted(accepted_total + 10);
      at = next_lite_edge(edge_count + 6);
      lite_reset_start = at + 2 * offset;
      lite_reset_length = 2;
      lite_write(CONTROL_ADDR, FLUSH, write_edge, 4'hF, at);
      wait_edge(at + 2 * offset + 6);
      commit_map(map);
      wait_accepted(accepted_total + 4);
      at = next_lite_edge(edge_count + 6);
      lite_reset_start = at + 2 * offset;
      lite_write(CONTROL_ADDR, COMMIT, write_edge, 4'hF, at);
      wait_edge(at + 2 * offset + 6);
      write_register(CONTROL_ADDR, FLUSH);
    end
    wait_ingress_idle();
  endtask

  task automatic test_reset_both();
    int first;
    watchdog_edges = 9000;
    commit_map(source.permuted_map());
    for (int round = 0; round < 6; round++) begin
      int core_length;
      int lite_length;
      push_records(120 + $urandom % 80, round % 2);
      wait_accepted(accepted_total + 40 + $urandom % 60);
      if (round == 2) begin
        write_register(CONTROL_ADDR, FLUSH);
        wait_edges(50);
      end
      if (round == 3)
        ready_mode = 2;
      first = next_lite_edge(edge_count + 6);
      if (round == 4)
        post_write(CONTROL_ADDR, COMMIT | FLUSH, 4'hF, first);
      if (round == 5)
        post_write(CONTROL_ADDR, CLEAR, 4'hF, first);
      core_length = round < 3 ? 2 : 2 + $urandom % 5;
      lite_length = round < 3 ? 2 : 2 + $urandom % 3;
      core_reset_start = first + (round == 5 ? 1 : 0);
      core_reset_length = core_length;
      lite_reset_start = first;
      lite_reset_length = lite_length;
      wait_edge(first + 2 * lite_length + core_length + 2);
      ready_mode = 0;
      write_register(MAP_LO_ADDR, 32'h0123_4567 + round);
      write_register(CONTROL_ADDR, COMMIT);
      after_core_reset();
      wait_ingress_idle();
    end
    check_register(LIVE_LO_ADDR, 32'h0123_4567 + 5);
    push_records(50, 0);
  endtask

  // register file

  task automatic test_lite();
    int write_edge;
    bit [31:0] value;
    watchdog_edges = 16000;
    check_register(ID_ADDR, ID_VALUE);
    check_register(CONTROL_ADDR, 0);
    check_status_idle();
    check_register(MAP_LO_ADDR, MAP_LO_RESET);
    check_register(MAP_HI_ADDR, MAP_HI_RESET);
    check_register(LIVE_LO_ADDR, MAP_LO_RESET);
    check_register(LIVE_HI_ADDR, MAP_HI_RESET);

    // back-to-back writes with byte strobes, then back-to-back reads
    post_write(MAP_LO_ADDR, 32'hA1B2C3D4, 4'b0001);
    post_write(MAP_LO_ADDR, 32'h55667788, 4'b0010);
    post_write(MAP_LO_ADDR, 32'h99AABBCC, 4'b0100);
    post_write(MAP_LO_ADDR, 32'hDDEEFF00, 4'b1000);
    post_write(MAP_HI_ADDR, 32'h13572468, 4'b0101);
    post_write(MAP_HI_ADDR, 32'hFFFFFFFF, 4'b0000);
    post_write(MAP_HI_ADDR + 12'h3, 32'h2468ACE0, 4'b1010);
    for (int i = 0; i < 8; i++)
      post_read(12'h000 + 12'(4 * i));
    wait_edges(60);

    // read and write of one address at the same edge
    for (int i = 0; i < 4; i++) begin
      int at;
      at = next_lite_edge(edge_count + 6);
      post_write(i < 2 ? MAP_LO_ADDR : MAP_HI_ADDR, $urandom, 4'hF, at);
      post_read(i < 2 ? MAP_LO_ADDR : MAP_HI_ADDR, at);
      wait_edges(12);
    end

    if (same_edge_accesses < 4)
      fail("read and write were not accepted at the same edge");

    // unlisted and read-only addresses
    write_register(12'h020, 32'hFFFFFFFF);
    write_register(12'h810, 32'h0BADF00D);
    write_register(12'hFFC, 32'h0BADF00D);
    write_register(ID_ADDR, 32'h0);
    write_register(CONFIG_ADDR, 32'h0);
    write_register(STATUS_ADDR, 32'hFFFF0003);
    write_register(LIVE_LO_ADDR, 32'h0);
    write_register(LIVE_HI_ADDR, 32'h0);
    check_register(12'h020, 0);
    check_register(12'h810, 0);
    check_register(12'hFFC, 0);
    check_register(12'h7F0, 0);
    check_register(12'h813, 0);
    check_register(ID_ADDR + 12'h2, ID_VALUE);
    check_register(CONFIG_ADDR + 12'h1, {8'd0, 8'd8, 8'd16, 4'd0, 4'(num_dict)});
    check_register(MAP_LO_ADDR, shadow_lo);
    check_register(LIVE_LO_ADDR, MAP_LO_RESET);

    // commit needs byte 0 of CONTROL
    write_register(CONTROL_ADDR, COMMIT, 4'b1110);
    check_register(LIVE_LO_ADDR, MAP_LO_RESET);
    write_register(CONTROL_ADDR, 32'hFFFFFFF8 | COMMIT);
    check_register(LIVE_LO_ADDR, shadow_lo);
    check_register(LIVE_HI_ADDR, shadow_hi);
    commit_map(source.permuted_map());

    // responses held back
    bready_mode = 1;
    rready_mode = 1;
    for (int i = 0; i < 6; i++) begin
      post_write(i % 2 ? MAP_LO_ADDR : MAP_HI_ADDR, $urandom);
      post_read(12'(4 * ($urandom % 10)));
    end
    wait_edges(120);
    bready_mode = 0;
    rready_mode = 0;
    wait_edges(10);

    // split writes to MAP_LO, a commit and a flush into streaming records
    for (int hold = 0; hold <= 3; hold += 3)
      for (int skew = -3; skew <= 3; skew++) begin
        bit [31:0] map_value;
        map_value = $urandom;
        split_write(MAP_LO_ADDR, map_value, skew, hold);
        check_register(MAP_LO_ADDR, map_value);
        split_write(CONTROL_ADDR, COMMIT, -skew, hold);
        check_register(LIVE_LO_ADDR, map_value);
        push_records(40, 0);
        wait_accepted(accepted_total + 13 + skew);
        split_write(CONTROL_ADDR, FLUSH, skew, hold);
        wait_ingress_idle();
        flush_and_drain();
      end
    commit_map({MAP_HI_RESET, MAP_LO_RESET});

    // pairs of split writes one cycle apart, the second waiting behind the held half of the first
    begin
      int answered;
      int limit;
      int at;
      answered = responses;
      bready_mode = 1;
      at = next_lite_edge(edge_count + 4);
      for (int pair = 0; pair < 8; pair++) begin
        post_write(MAP_HI_ADDR, $urandom, 4'(1 + $urandom % 15), at + 24 * pair, (pair % 2 ? -1 : 1) * (2 + pair / 4));
        post_write(MAP_LO_ADDR, $urandom, 4'(1 + $urandom % 15), at + 24 * pair + 2, pair % 3 - 1);
      end
      limit = edge_count + 600;
      while (writes_done < writes_posted && edge_count < limit)
        @(posedge clk);
      bready_mode = 0;
      wait_edges(8);
      if (writes_done < writes_posted)
        fail($sformatf("%0d of 16 back-to-back split writes not performed", writes_posted - writes_done));
      if (responses != answered + 16)
        fail($sformatf("%0d responses to 16 back-to-back split writes", responses - answered));
      check_register(MAP_LO_ADDR, shadow_lo);
      check_register(MAP_HI_ADDR, shadow_hi);
    end

    // status through traffic and a clear
    push_records(300, 0);
    wait_accepted(accepted_total + 100);
    lite_read(STATUS_ADDR, value);
    wait_accepted(accepted_total + 180);
    wait_edges(40);
    lite_read(STATUS_ADDR, value);
    lite_write(CONTROL_ADDR, CLEAR, write_edge);
    wait_edges(100);
    lite_read(STATUS_ADDR, value);
    if (!value[0])
      fail("STATUS bit 0 low during a clear");
    wait_ingress_idle();
    flush_and_drain();
    check_status_idle();
  endtask

  // clear command

  task automatic test_clear();
    int write_edge;
    bit [31:0] value;
    watchdog_edges = 9000;

    // clear in mid-block, the block goes on, with gaps in the offered records
    ingress_gap = 25;
    push_records(200, 0);
    wait_accepted(accepted_total + 90);
    lite_write(CONTROL_ADDR, CLEAR, write_edge);
    wait_edges(100);
    lite_read(STATUS_ADDR, value);
    wait_open();
    note($sformatf("ingress open %0d cycles after the clear written at edge %0d", last_open_delay, write_edge));
    wait_ingress_idle();

    // clear during a clear, then a clear with a flush
    push_records(150, 0);
    wait_accepted(accepted_total + 20);
    write_register(CONTROL_ADDR, CLEAR);
    wait_edges(80);
    write_register(CONTROL_ADDR, CLEAR);
    wait_open();
    wait_accepted(accepted_total + 40);
    write_register(CONTROL_ADDR, CLEAR | FLUSH);
    wait_open();
    wait_ingress_idle();

    // clear while the egress is stopped and a block is flushing
    ingress_gap = 0;
    push_records(300, 0);
    wait_accepted(accepted_total + 260);
    ready_mode = 3;
    write_register(CONTROL_ADDR, CLEAR);
    wait_edges(150);
    ready_mode = 0;
    wait_open();
    wait_ingress_idle();
    push_records(40, 1);
  endtask

  // update reserve at its boundary

  task automatic test_reserve();
    int base;
    watchdog_edges = 40000;
    reserve_on = 1;

    // egress accepting every beat, blocks closed by a flush and by the 256th row
    reserve_no_stall = 1;
    push_records(520, 1);
    wait_accepted(accepted_total + 200);
    write_register(CONTROL_ADDR, FLUSH);
    wait_ingress_idle();
    reserve_no_stall = 0;
    wait_drained();
    note($sformatf("%0d ingress stalls from the update reserve while the egress accepted every beat", reserve_stalls));
    if (reserve_stalls != 0)
      fail($sformatf("%0d ingress stalls from the update reserve while the egress accepted every beat", reserve_stalls));

    // egress stopped until the update FIFO is full, then released for 1 to 12 cycles at a time
    ready_mode = 3;
    push_records(2000, 1);
    wait_edges(300);
    for (int round = 0; round < 2; round++)
      for (int length = 1; length <= 12; length++) begin
        ready_mode = 0;
        wait_edges(round == 0 ? length : 13 - length);
        ready_mode = 3;
        wait_edges(20 + length % 3);
      end

    // 256th row accepted while the reserve holds ingress, with its set and the next one free
    for (int round = 0; round < 6; round++) begin
      ingress_enable = 0;
      ready_mode = 0;
      wait_drained();
      if (model.rows > 0)
        write_register(CONTROL_ADDR, FLUSH);
      wait_drained();
      base = closed_total;
      ready_mode = 3;
      ingress_enable = 1;
      while (closed_total == base && edge_count < watchdog_edges) begin
        wait_edges(14);
        ready_mode = 0;
        wait_edges(1 + round / 2);
        ready_mode = 3;
      end
      wait_edges(40);
    end

    // flush written while the reserve holds ingress, with the egress stopped past its marker
    for (int offset = 0; offset < 16; offset++) begin
      ingress_enable = 0;
      ready_mode = 0;
      wait_drained();
      ready_mode = 3;
      ingress_enable = 1;
      wait_edges(150 + 7 * offset);
      write_register(CONTROL_ADDR, FLUSH);
      wait_edges(40);
      ready_mode = 0;
      wait_edges(1 + offset % 4);
      ready_mode = 3;
      wait_edges(30);
    end

    // flush written while the reserve holds ingress, released around its marker
    for (int offset = 0; offset < 12; offset++) begin
      int write_edge;
      ingress_enable = 0;
      ready_mode = 0;
      wait_drained();
      ready_mode = 3;
      ingress_enable = 1;
      wait_edges(150);
      lite_write(CONTROL_ADDR, FLUSH, write_edge, 4'hF, next_lite_edge(edge_count + 2));
      wait_edge(write_edge + offset);
      ready_mode = 0;
      wait_edges(1 + offset % 4);
      ready_mode = 3;
      wait_edges(30);
      ready_mode = 0;
      wait_edges(2);
      ready_mode = 3;
      wait_edges(30);
    end

    // random drops with flushes
    ready_mode = 2;
    ready_low_percent = 60;
    for (int i = 0; i < 8; i++) begin
      wait_edges(150 + $urandom % 100);
      write_register(CONTROL_ADDR, FLUSH);
    end
    ready_mode = 0;
    ingress_queue.delete();
    wait_edges(10);
    note($sformatf("update reserve: %0d slots followed, %0d closed by the rule, %0d open by the credit of the pair issued at the slot edge, %0d open with no beat to spare", reserve_slots, reserve_closed, reserve_credit, reserve_edge_slots));
    note($sformatf("slots within a pair of the limit with a close in flight: %0d (close accepted 5 cycles before %0d, 3 before %0d, 1 before %0d), update FIFO peak %0d beats", reserve_close_edges, reserve_close_slots[0], reserve_close_slots[1], reserve_close_slots[2], update_fifo_peak));
    if (reserve_credit == 0 || reserve_edge_slots == 0 || reserve_close_slots[1] == 0 || reserve_close_slots[2] == 0)
      fail("update reserve boundary not reached");
    if (update_fifo_peak < 8)
      fail($sformatf("update FIFO peak %0d beats, never full", update_fifo_peak));
  endtask

  // update reserve across a close with an open pair

  // Rows 0 and 1 of the block miss in every dictionary column and leave an
  // open pair.  Rows 2 to 254 hit, row 255 closes the block with more misses,
  // and the records after it miss everywhere.
  task automatic test_reserve_close();
    bit [31:0] field [0:15];
    bit [31:0] value [0:5];
    int close_edge;
    int stream_records;
    int limit;
    watchdog_edges = 16000;
    reserve_on = 1;

    // one-record block of values v0 to v5, flushed and sent
    for (int f = 0; f < 16; f++)
      field[f] = f < 6 ? source.fresh_in_set(8'd200) : source.raw_value();
    for (int j = 0; j < 6; j++)
      value[j] = field[j];
    ingress_queue.push_back(source.assemble(field));
    flush_and_drain();

    // the closing block, misses into the next one, then the hit pool and random hits and misses
    ingress_enable = 0;
    for (int row = 0; row < 256; row++) begin
      for (int f = 0; f < 16; f++)
        if (f >= 6)
          field[f] = source.raw_value();
        else if (row >= 2 && row <= 254)
          field[f] = value[f];
        else
          field[f] = source.fresh_in_set(8'(row == 255 ? 203 : 201 + row));
      ingress_queue.push_back(source.assemble(field));
    end
    push_records(16, 3);
    push_records(128, 5);
    push_records(4096, 6);
    stream_records = ingress_queue.size();
    wait_edge(edge_count + 2);
    rate_window = 1;
    count_stalls = 1;
    reserve_no_stall = 1;
    ingress_enable = 1;

    // reserve of the slot from A+5, with A the edge of row 255
    limit = edge_count + 2000;
    while (rate_edges.size() < 256 && edge_count < limit)
      @(posedge clk);
    if (rate_edges.size() < 256) begin
      fail("row 255 of the closing block not accepted");
      report();
    end
    close_edge = rate_edges[255];
    wait_edge(close_edge + 6);
    note($sformatf("row 255 accepted at edge %0d (A), reserve for the slot that begins at A+5: %s", close_edge, expect_reason));

    wait_ingress_idle();
    rate_window = 0;
    count_stalls = 0;
    reserve_no_stall = 0;
    wait_drained();

    // hits and misses as planned
    if (rate_edges.size() != stream_records)
      fail($sformatf("%0d of %0d records accepted in the stream", rate_edges.size(), stream_records));
    for (int k = 0; k < 259 && k < rate_edges.size(); k++) begin
      int misses;
      misses = k >= 2 && k <= 254 ? 0 : num_dict;
      if (item_misses[rate_edges[k]] != misses)
        fail($sformatf("record %0d of the stream missed in %0d dictionary columns, planned %0d", k, item_misses[rate_edges[k]], misses));
    end

    // one record a frame, first at A+2, A+4 and A+6
    for (int k = 1; k <= 3 && 255 + k < rate_edges.size(); k++)
      if (rate_edges[255 + k] != close_edge + 2 * k)
        fail($sformatf("row %0d of the block after the close accepted at A+%0d, expected A+%0d", k - 1, rate_edges[255 + k] - close_edge, 2 * k));
    for (int k = 1; k < rate_edges.size(); k++)
      if (rate_edges[k] != rate_edges[k - 1] + 2) begin
        fail($sformatf("record %0d of the stream accepted at edge %0d, %0d cycles after the one before (A is edge %0d)", k, rate_edges[k], rate_edges[k] - rate_edges[k - 1], close_edge));
        break;
      end
    note($sformatf("%0d ingress stalls from the update reserve while the egress accepted every beat, update FIFO peak %0d beats", reserve_stalls, update_fifo_peak));
    if (reserve_stalls != 0)
      fail($sformatf("%0d ingress stalls from the update reserve while the egress accepted every beat", reserve_stalls));
    print_rate();
    print_latency();
  endtask

  // test selection

  initial begin : script
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load_cases();
    if (test == "reset_core" || test == "reset_both") begin
      core_reset_start = 1 + $urandom % 3;
      core_reset_length = 2;
    end
    if (test == "reset_lite" || test == "reset_both") begin
      lite_reset_start = 1 + 2 * ($urandom % 2);
      lite_reset_length = 2;
    end
    if (test == "reset_both")
      core_reset_start = lite_reset_start;
    rst_n = core_reset_start > 1;
    lite_rst_n = lite_reset_start > 1;
    start_run();
    case (test)
      "workload": test_workload(0);
      "all_miss": test_workload(1);
      "close": test_close();
      "backpressure": test_backpressure();
      "map": test_map();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "reset_both": test_reset_both();
      "lite": test_lite();
      "clear": test_clear();
      "reserve": test_reserve();
      "ready_drop": test_ready_drop();
      "reserve_close": test_reserve_close();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
    report();
  end

endmodule
