module ktx_framer #(
  parameter LANES = 2,
  parameter TAGW = 8,
  parameter READY_SLICE = 0
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire [127:0]          s_axis_tdata,
  input  wire [15:0]           s_axis_tkeep,
  input  wire [31:0]           s_axis_tuser,
  input  wire                  s_axis_tlast,
  input  wire                  s_axis_tvalid,
  output wire                  s_axis_tready,
  output wire [127:0]          m_axis_tdata,
  output wire [15:0]           m_axis_tkeep,
  output wire [9:0]            m_axis_tuser,
  output wire                  m_axis_tlast,
  output wire                  m_axis_tvalid,
  input  wire                  m_axis_tready,
  output reg                   ctx_req_valid,
  input  wire                  ctx_req_ready,
  output reg  [7:0]            ctx_req_flow,
  output reg                   ctx_req_update,
  output reg  [65:0]           ctx_req_limit,
  output reg                   ctx_req_stale,
  input  wire [65:0]           limit_terms,
  input  wire                  ctx_rsp_valid,
  input  wire                  ctx_rsp_drop,
  input  wire                  ctx_rsp_gen,
  input  wire [127:0]          ctx_rsp_key,
  input  wire [127:0]          ctx_rsp_h,
  input  wire [95:0]           ctx_rsp_nonce,
  output wire                  drop_valid,
  output wire [7:0]            drop_flow,
  output wire                  bad_valid,
  input  wire                  bad_ready,
  output wire [7:0]            bad_flow,
  output wire                  bad_stale,
  input  wire                  close_valid,
  input  wire [7:0]            close_flow,
  output wire [LANES-1:0]      lane_in_valid,
  input  wire [LANES-1:0]      lane_in_ready,
  output reg  [127:0]          lane_in_key,
  output reg  [127:0]          lane_in_block,
  output reg  [TAGW-1:0]       lane_in_tag,
  input  wire [LANES-1:0]      lane_out_valid,
  input  wire [LANES*128-1:0]  lane_out_block,
  input  wire [LANES*TAGW-1:0] lane_out_tag,
  output wire                  ghash_start,
  output wire [127:0]          ghash_h,
  output wire                  ghash_in_valid,
  input  wire                  ghash_in_ready,
  output wire [127:0]          ghash_in_block,
  output wire                  ghash_in_last,
  input  wire                  ghash_out_valid,
  input  wire [127:0]          ghash_out_hash,
  input  wire                  ks_aes_req_valid,
  output wire                  ks_aes_req_ready,
  input  wire [127:0]          ks_aes_req_key,
  output wire                  ks_aes_rsp_valid,
  output wire [127:0]          ks_aes_rsp_block
);

  // the block buffer covers the lane latency plus the wait for the previous record's tag, and the
  // input queue must run far enough ahead of the XOR stage for the next context to arrive in time.
  localparam DEPTH = 8;
  localparam SLOTS = (LANES > 2) ? 12 : 10;
  localparam SW = $clog2(SLOTS);
  localparam LW = (LANES > 2) ? 2 : 1;
  localparam integer LAST_INDEX = LANES - 1;
  localparam [LW-1:0] LAST_LANE = LAST_INDEX[LW-1:0];

  integer e;
  integer s;

  // input side
  wire         beat_valid;
  wire [127:0] beat_data;
  wire         beat_end;
  wire         beat_bad;
  wire         beat_pop;
  wire         desc_valid;
  wire [7:0]   desc_flow;
  wire [7:0]   desc_type;
  wire [14:0]  desc_length;
  wire         desc_update;
  wire [65:0]  desc_limit;
  wire         desc_closed;
  wire         desc_pop;

  ktx_framer_in #(
    .DEPTH(DEPTH),
    .DESC_DEPTH(4)
  ) u_in (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .limit_terms(limit_terms),
    .close_valid(close_valid),
    .close_flow(close_flow),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_end(beat_end),
    .beat_bad(beat_bad),
    .beat_pop(beat_pop),
    .desc_valid(desc_valid),
    .desc_flow(desc_flow),
    .desc_type(desc_type),
    .desc_length(desc_length),
    .desc_update(desc_update),
    .desc_limit(desc_limit),
    .desc_closed(desc_closed),
    .desc_pop(desc_pop),
    .drop_valid(drop_valid),
    .drop_flow(drop_flow)
  );

  // context queue
  reg [1:0]   cq_alloc;
  reg [1:0]   cq_ready;
  reg [1:0]   cq_issued;
  reg [1:0]   cq_hashed;
  reg [1:0]   cq_drop;
  reg [1:0]   cq_gen;
  reg [1:0]   cq_stale;
  reg [7:0]   cq_flow [0:1];
  reg [7:0]   cq_type [0:1];
  reg [14:0]  cq_length [0:1];
  reg [127:0] cq_key [0:1];
  reg [127:0] cq_h [0:1];
  reg [95:0]  cq_nonce [0:1];
  reg         cq_alloc_ptr;
  reg         cq_fill_ptr;
  reg         cq_head;

  wire       req_load = desc_valid && !cq_alloc[cq_alloc_ptr] && (!ctx_req_valid || ctx_req_ready);
  wire       head_ready = cq_ready[cq_head] && !cq_issued[cq_head];
  wire       head_drop = cq_drop[cq_head];
  wire [1:0] cq_free = cq_issued & (cq_hashed | cq_drop);
  wire       head_done;
  wire       hash_start;
  wire       hash_cq;

  assign desc_pop = req_load;

  always @(posedge clk) begin
    if (!rst_n)
      ctx_req_valid <= 1'b0;
    else if (req_load)
      ctx_req_valid <= 1'b1;
    else if (ctx_req_ready)
      ctx_req_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (req_load) begin
      ctx_req_flow <= desc_flow;
      ctx_req_update <= desc_update;
      ctx_req_limit <= desc_limit;
      cq_flow[cq_alloc_ptr] <= desc_flow;
      cq_type[cq_alloc_ptr] <= desc_type;
      cq_length[cq_alloc_ptr] <= desc_length;
    end
    if (ctx_rsp_valid) begin
      cq_drop[cq_fill_ptr] <= ctx_rsp_drop;
      cq_gen[cq_fill_ptr] <= ctx_rsp_gen;
      cq_key[cq_fill_ptr] <= ctx_rsp_key;
      cq_h[cq_fill_ptr] <= ctx_rsp_h;
      cq_nonce[cq_fill_ptr] <= ctx_rsp_nonce;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cq_alloc <= 2'b00;
      cq_ready <= 2'b00;
      cq_issued <= 2'b00;
      cq_hashed <= 2'b00;
      cq_alloc_ptr <= 1'b0;
      cq_fill_ptr <= 1'b0;
      cq_head <= 1'b0;
    end else begin
      for (e = 0; e < 2; e = e + 1) begin
        if (cq_free[e]) begin
          cq_alloc[e] <= 1'b0;
          cq_ready[e] <= 1'b0;
          cq_issued[e] <= 1'b0;
          cq_hashed[e] <= 1'b0;
        end
      end
      if (req_load) begin
        cq_alloc[cq_alloc_ptr] <= 1'b1;
        cq_alloc_ptr <= !cq_alloc_ptr;
      end
      if (ctx_rsp_valid) begin
        cq_ready[cq_fill_ptr] <= 1'b1;
        cq_fill_ptr <= !cq_fill_ptr;
      end
      if (head_done) begin
        cq_issued[cq_head] <= 1'b1;
        cq_head <= !cq_head;
      end
      if (hash_start)
        cq_hashed[hash_cq] <= 1'b1;
    end
  end

  // an INSTALL or RETIRE of the flow that acts after a record's first beat was taken closes the
  // record's connection: the context manager drops the record if it has not started, and the
  // malformed report of a started one retires nothing
  wire load_closed = desc_closed || close_valid && close_flow == desc_flow;

  always @(posedge clk) begin
    if (!rst_n)
      ctx_req_stale <= 1'b0;
    else if (req_load)
      ctx_req_stale <= load_closed;
    else if (ctx_req_valid && close_valid && close_flow == ctx_req_flow)
      ctx_req_stale <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cq_stale <= 2'b00;
    end else begin
      for (e = 0; e < 2; e = e + 1) begin
        if (req_load && cq_alloc_ptr == e[0])
          cq_stale[e] <= load_closed;
        else if (close_valid && close_flow == cq_flow[e] && cq_alloc[e])
          cq_stale[e] <= 1'b1;
      end
    end
  end

  // record queue
  reg [3:0]  rec_valid;
  reg [3:0]  rec_xor_done;
  reg [3:0]  rec_hash_done;
  reg [3:0]  rec_out_done;
  reg [3:0]  rec_drop;
  reg [3:0]  rec_gen;
  reg [3:0]  rec_bad;
  reg [3:0]  rec_stale;
  reg [3:0]  rec_cq;
  reg [14:0] rec_length [0:3];
  reg [7:0]  rec_type [0:3];
  reg [7:0]  rec_flow [0:3];
  reg [1:0]  rec_write_ptr;

  wire [3:0] rec_free = rec_valid & rec_xor_done & rec_hash_done & rec_out_done;
  wire       rec_space = !rec_valid[rec_write_ptr];

  // block buffer
  reg [SLOTS-1:0] slot_busy;
  reg [SLOTS-1:0] slot_key;
  reg [SLOTS-1:0] slot_ct;
  reg [SLOTS-1:0] slot_hashed;
  reg [SLOTS-1:0] slot_sent;
  reg [127:0]     slot_data [0:SLOTS-1];

  // buffer read ports
  // a stage takes a slot only once, since a slot keeps its bits until it is freed and a stage's
  // pointer can come round to it again while the output is stalled
  reg         issue_busy;
  reg         xor_key;
  reg [127:0] xor_stream;
  reg         hash_ct;
  reg [127:0] hash_data;
  reg         out_ct;
  reg [127:0] out_data;
  wire [SW-1:0] xor_slot;
  wire [SW-1:0] hash_slot;
  wire [SW-1:0] out_slot;

  // dispatch
  reg          issue_valid;
  reg [LW-1:0] lane_ptr;
  reg          ds_active;
  reg [10:0]   ds_count;
  reg [10:0]   ds_left;
  reg [SW-1:0] issue_slot;

  always @* begin
    issue_busy = 1'b0;
    xor_key = 1'b0;
    xor_stream = 128'd0;
    hash_ct = 1'b0;
    hash_data = 128'd0;
    out_ct = 1'b0;
    out_data = 128'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (issue_slot == s[SW-1:0])
        issue_busy = slot_busy[s];
      if (xor_slot == s[SW-1:0]) begin
        xor_key = slot_key[s] && !slot_ct[s];
        xor_stream = slot_data[s];
      end
      if (hash_slot == s[SW-1:0]) begin
        hash_ct = slot_ct[s] && !slot_hashed[s];
        hash_data = slot_data[s];
      end
      if (out_slot == s[SW-1:0]) begin
        out_ct = slot_ct[s] && !slot_sent[s];
        out_data = slot_data[s];
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : lane_select
      assign lane_in_valid[g] = issue_valid && (lane_ptr == g);
    end
  endgenerate

  wire        fire = |(lane_in_valid & lane_in_ready);
  wire        can_load = !issue_valid || fire;
  wire        ks_take = can_load && ks_aes_req_valid;
  wire        block_take = can_load && !ks_aes_req_valid && head_ready && !head_drop && !issue_busy && (ds_active || rec_space);
  wire        drop_take = !ds_active && head_ready && head_drop && rec_space;
  wire        rec_push = (block_take && !ds_active) || drop_take;
  wire [10:0] count_now = ds_active ? ds_count : 11'd1;
  wire [14:0] head_length = cq_length[cq_head];

  assign head_done = (block_take && ds_active && (ds_left == 11'd1)) || drop_take;
  assign ks_aes_req_ready = ks_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      lane_ptr <= {LW{1'b0}};
      ds_active <= 1'b0;
      ds_count <= 11'd0;
      ds_left <= 11'd0;
      issue_slot <= {SW{1'b0}};
    end else begin
      if (fire)
        lane_ptr <= (lane_ptr == LAST_LANE) ? {LW{1'b0}} : lane_ptr + 1'b1;
      if (ks_take || block_take)
        issue_valid <= 1'b1;
      else if (fire)
        issue_valid <= 1'b0;
      if (block_take) begin
        issue_slot <= (issue_slot == SLOTS - 1) ? {SW{1'b0}} : issue_slot + 1'b1;
        if (!ds_active) begin
          ds_active <= 1'b1;
          ds_count <= 11'd2;
          ds_left <= head_length[14:4] + 11'd1;
        end else begin
          ds_count <= ds_count + 11'd1;
          ds_left <= ds_left - 11'd1;
          if (ds_left == 11'd1)
            ds_active <= 1'b0;
        end
      end
    end
  end

  // the 32-bit counter sits big-endian in bytes 12 to 15
  always @(posedge clk) begin
    if (ks_take) begin
      lane_in_key <= ks_aes_req_key;
      lane_in_block <= 128'd0;
      lane_in_tag <= {1'b1, {(TAGW-1){1'b0}}};
    end else if (block_take) begin
      lane_in_key <= cq_key[cq_head];
      lane_in_block <= {count_now[7:0], 5'd0, count_now[10:8], 16'd0, cq_nonce[cq_head]};
      lane_in_tag <= {{(TAGW-SW){1'b0}}, issue_slot};
    end
  end

  // lane returns
  reg              ret_valid;
  reg [127:0]      ret_block;
  reg [TAGW-1:0]   ret_tag;
  reg [127:0]      any_block;
  reg [TAGW-1:0]   any_tag;

  always @* begin
    any_block = 128'd0;
    any_tag = {TAGW{1'b0}};
    for (e = 0; e < LANES; e = e + 1) begin
      if (lane_out_valid[e]) begin
        any_block = any_block | lane_out_block[128*e +: 128];
        any_tag = any_tag | lane_out_tag[TAGW*e +: TAGW];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= |lane_out_valid;
  end

  always @(posedge clk) begin
    ret_block <= any_block;
    ret_tag <= any_tag;
  end

  wire          ret_key = ret_valid && !ret_tag[TAGW-1];
  wire [SW-1:0] ret_slot = ret_tag[SW-1:0];

  assign ks_aes_rsp_valid = ret_valid && ret_tag[TAGW-1];
  assign ks_aes_rsp_block = ret_block;

  // consumers
  wire [1:0]    xor_rec;
  wire          xor_rec_done;
  wire          xor_rec_bad;
  wire          xor_mark;
  wire          xor_write;
  wire [127:0]  xor_data;
  wire [1:0]    hash_rec;
  wire          hash_rec_done;
  wire          hash_slot_done;
  wire          tag_valid;
  wire [127:0]  tag;
  wire          tag_taken;
  wire [1:0]    out_rec;
  wire          out_rec_done;
  wire          out_slot_done;

  ktx_framer_xor #(
    .SLOTS(SLOTS),
    .SW(SW)
  ) u_xor (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid[xor_rec] && !rec_xor_done[xor_rec]),
    .rec_drop(rec_drop[xor_rec]),
    .rec_length(rec_length[xor_rec]),
    .rec_type(rec_type[xor_rec]),
    .rec_flow(rec_flow[xor_rec]),
    .rec_stale(rec_stale[xor_rec]),
    .rec_ptr(xor_rec),
    .rec_done(xor_rec_done),
    .rec_bad(xor_rec_bad),
    .slot_key(xor_key),
    .slot_data(xor_stream),
    .slot_ptr(xor_slot),
    .slot_mark(xor_mark),
    .slot_write(xor_write),
    .slot_wdata(xor_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_end(beat_end),
    .beat_bad(beat_bad),
    .beat_pop(beat_pop),
    .bad_valid(bad_valid),
    .bad_flow(bad_flow),
    .bad_stale(bad_stale),
    .bad_ready(bad_ready),
    .close_valid(close_valid),
    .close_flow(close_flow)
  );

  ktx_framer_hash #(
    .SLOTS(SLOTS),
    .SW(SW)
  ) u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid[hash_rec] && !rec_hash_done[hash_rec]),
    .rec_drop(rec_drop[hash_rec]),
    .rec_length(rec_length[hash_rec]),
    .rec_ptr(hash_rec),
    .rec_done(hash_rec_done),
    .slot_ct(hash_ct),
    .slot_data(hash_data),
    .slot_ptr(hash_slot),
    .slot_done(hash_slot_done),
    .ghash_start(ghash_start),
    .ghash_in_valid(ghash_in_valid),
    .ghash_in_ready(ghash_in_ready),
    .ghash_in_block(ghash_in_block),
    .ghash_in_last(ghash_in_last),
    .ghash_out_valid(ghash_out_valid),
    .ghash_out_hash(ghash_out_hash),
    .tag_valid(tag_valid),
    .tag(tag),
    .tag_taken(tag_taken)
  );

  assign hash_cq = rec_cq[hash_rec];
  assign hash_start = ghash_start;
  assign ghash_h = cq_h[hash_cq];

  ktx_framer_out #(
    .SLOTS(SLOTS),
    .SW(SW),
    .READY_SLICE(READY_SLICE)
  ) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid[out_rec] && !rec_out_done[out_rec]),
    .rec_drop(rec_drop[out_rec]),
    .rec_bad(rec_bad[out_rec]),
    .rec_length(rec_length[out_rec]),
    .rec_flow(rec_flow[out_rec]),
    .rec_gen(rec_gen[out_rec]),
    .rec_ptr(out_rec),
    .rec_done(out_rec_done),
    .slot_ct(out_ct),
    .slot_data(out_data),
    .slot_ptr(out_slot),
    .slot_done(out_slot_done),
    .tag_valid(tag_valid),
    .tag(tag),
    .tag_taken(tag_taken),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // record queue state
  always @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 4'd0;
      rec_xor_done <= 4'd0;
      rec_hash_done <= 4'd0;
      rec_out_done <= 4'd0;
      rec_write_ptr <= 2'd0;
    end else begin
      for (e = 0; e < 4; e = e + 1) begin
        if (rec_free[e]) begin
          rec_valid[e] <= 1'b0;
          rec_xor_done[e] <= 1'b0;
          rec_hash_done[e] <= 1'b0;
          rec_out_done[e] <= 1'b0;
        end
      end
      if (rec_push) begin
        rec_valid[rec_write_ptr] <= 1'b1;
        rec_write_ptr <= rec_write_ptr + 2'd1;
      end
      if (xor_rec_done)
        rec_xor_done[xor_rec] <= 1'b1;
      if (hash_rec_done)
        rec_hash_done[hash_rec] <= 1'b1;
      if (out_rec_done)
        rec_out_done[out_rec] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rec_push) begin
      rec_drop[rec_write_ptr] <= head_drop;
      rec_gen[rec_write_ptr] <= cq_gen[cq_head];
      rec_cq[rec_write_ptr] <= cq_head;
      rec_length[rec_write_ptr] <= head_length;
      rec_type[rec_write_ptr] <= cq_type[cq_head];
      rec_flow[rec_write_ptr] <= cq_flow[cq_head];
    end
    if (xor_rec_done)
      rec_bad[xor_rec] <= xor_rec_bad;
  end

  wire head_closed = cq_stale[cq_head] || close_valid && close_flow == cq_flow[cq_head];

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_stale <= 4'd0;
    end else begin
      for (e = 0; e < 4; e = e + 1) begin
        if (rec_push && rec_write_ptr == e[1:0])
          rec_stale[e] <= head_closed;
        else if (close_valid && close_flow == rec_flow[e] && rec_valid[e])
          rec_stale[e] <= 1'b1;
      end
    end
  end

  // block buffer state
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= {SLOTS{1'b0}};
      slot_key <= {SLOTS{1'b0}};
      slot_ct <= {SLOTS{1'b0}};
      slot_hashed <= {SLOTS{1'b0}};
      slot_sent <= {SLOTS{1'b0}};
    end else begin
      for (s = 0; s < SLOTS; s = s + 1) begin
        if (slot_hashed[s] && slot_sent[s]) begin
          slot_busy[s] <= 1'b0;
          slot_key[s] <= 1'b0;
          slot_ct[s] <= 1'b0;
          slot_hashed[s] <= 1'b0;
          slot_sent[s] <= 1'b0;
        end else begin
          if (block_take && (issue_slot == s[SW-1:0]))
            slot_busy[s] <= 1'b1;
          if (ret_key && (ret_slot == s[SW-1:0]))
            slot_key[s] <= 1'b1;
          if (xor_mark && (xor_slot == s[SW-1:0]))
            slot_ct[s] <= 1'b1;
          if (hash_slot_done && (hash_slot == s[SW-1:0]))
            slot_hashed[s] <= 1'b1;
          if (out_slot_done && (out_slot == s[SW-1:0]))
            slot_sent[s] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (ret_key && (ret_slot == s[SW-1:0]))
        slot_data[s] <= ret_block;
      else if (xor_write && (xor_slot == s[SW-1:0]))
        slot_data[s] <= xor_data;
    end
  end

endmodule
