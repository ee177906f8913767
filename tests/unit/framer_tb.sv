`timescale 1ns/1ps

module framer_tb;

  import framer_model_pkg::*;

  parameter int LANES = 2;
  parameter int LANE_MODE = 0;
  parameter int TAGW = 8;
  parameter int CTX_LAT = 3;
  parameter int LANE_LAT = 20;
  parameter int READY_SLICE = 0;
  parameter string VECTORS = "tests/cases/framer_vectors.hex";

  localparam int FULL = 16384;
  localparam int MIN_RUN = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.457 clk = ~clk;

  // device under test
  logic [127:0]          s_axis_tdata;
  logic [15:0]           s_axis_tkeep;
  logic [31:0]           s_axis_tuser;
  logic                  s_axis_tlast;
  logic                  s_axis_tvalid;
  logic                  s_axis_tready;
  logic [127:0]          m_axis_tdata;
  logic [15:0]           m_axis_tkeep;
  logic [9:0]            m_axis_tuser;
  logic                  m_axis_tlast;
  logic                  m_axis_tvalid;
  logic                  m_axis_tready;
  logic                  ctx_req_valid;
  logic                  ctx_req_ready;
  logic [7:0]            ctx_req_flow;
  logic                  ctx_req_update;
  logic                  ctx_req_stale;
  logic                  ctx_rsp_valid;
  logic                  ctx_rsp_drop;
  logic                  ctx_rsp_gen;
  logic [127:0]          ctx_rsp_key;
  logic [127:0]          ctx_rsp_h;
  logic [95:0]           ctx_rsp_nonce;
  logic                  drop_valid;
  logic [7:0]            drop_flow;
  logic                  bad_valid;
  logic                  bad_ready;
  logic [7:0]            bad_flow;
  logic                  bad_stale;
  logic                  close_valid;
  logic [7:0]            close_flow;
  logic [65:0]           limit_terms;
  logic [65:0]           ctx_req_limit;
  logic [LANES-1:0]      lane_in_valid;
  logic [LANES-1:0]      lane_in_ready;
  logic [127:0]          lane_in_key;
  logic [127:0]          lane_in_block;
  logic [TAGW-1:0]       lane_in_tag;
  logic [LANES-1:0]      lane_out_valid;
  logic [LANES*128-1:0]  lane_out_block;
  logic [LANES*TAGW-1:0] lane_out_tag;
  logic                  ghash_start;
  logic [127:0]          ghash_h;
  logic                  ghash_in_valid;
  logic                  ghash_in_ready;
  logic [127:0]          ghash_in_block;
  logic                  ghash_in_last;
  logic                  ghash_out_valid;
  logic [127:0]          ghash_out_hash;
  logic                  ghash_busy;
  logic                  ks_aes_req_valid;
  logic                  ks_aes_req_ready;
  logic [127:0]          ks_aes_req_key;
  logic                  ks_aes_rsp_valid;
  logic [127:0]          ks_aes_rsp_block;

  ktx_framer #(
    .LANES(LANES),
    .TAGW(TAGW),
    .READY_SLICE(READY_SLICE)
  ) dut (.*);

  for (genvar g = 0; g < LANES; g++) begin : lane
    framer_lane_model #(
      .LAT(LANE_LAT),
      .TAGW(TAGW),
      .MODE(LANE_MODE)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(lane_in_valid[g]),
      .in_ready(lane_in_ready[g]),
      .in_key(lane_in_key),
      .in_block(lane_in_block),
      .in_tag(lane_in_tag),
      .out_valid(lane_out_valid[g]),
      .out_block(lane_out_block[128*g +: 128]),
      .out_tag(lane_out_tag[TAGW*g +: TAGW])
    );
  end

  framer_ghash_model u_ghash (
    .clk(clk),
    .rst_n(rst_n),
    .start(ghash_start),
    .h(ghash_h),
    .in_valid(ghash_in_valid),
    .in_ready(ghash_in_ready),
    .in_block(ghash_in_block),
    .in_last(ghash_in_last),
    .out_valid(ghash_out_valid),
    .out_hash(ghash_out_hash),
    .busy(ghash_busy)
  );

  // vectors
  logic [127:0] flow_key [256];
  logic [127:0] flow_h [256];
  logic [95:0]  flow_iv [256];
  logic [63:0]  flow_seq [256];
  logic         flow_valid [256];
  logic         flow_gen [256];

  int           rec_mode [$];
  logic [31:0]  rec_tuser [$];
  int           rec_beats [$];
  logic [7:0]   rec_seed [$];
  int           rec_kind [$];
  int           rec_bad [$];
  int           rec_outlen [$];
  logic [31:0]  rec_crc [$];
  int           rec_first_beat [$];
  int           rec_first_expect [$];
  logic [127:0] beat_data [$];
  logic [15:0]  beat_keep [$];
  logic         beat_last [$];
  logic [127:0] expect_data [$];

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1, "framer_tb stopped after %0d errors", errors);
    end
  endtask

  task automatic load_vectors();
    int fd;
    string line;
    string kind;
    int flow;
    int valid;
    int gen;
    logic [127:0] key;
    logic [127:0] h;
    logic [95:0] iv;
    logic [63:0] seq;
    int mode;
    logic [31:0] tuser;
    int beats;
    int seed;
    int record_kind;
    int bad;
    int outlen;
    logic [31:0] crc;
    logic [127:0] data;
    int keep;
    int last;
    fd = $fopen(VECTORS, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", VECTORS);
    for (int i = 0; i < 256; i++)
      flow_valid[i] = 1'b0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      kind = line.substr(0, 0);
      if (kind == "F") begin
        void'($sscanf(line, "F %h %h %h %h %h %h %h", flow, valid, gen, key, h, iv, seq));
        flow_valid[flow] = valid[0];
        flow_gen[flow] = gen[0];
        flow_key[flow] = key;
        flow_h[flow] = h;
        flow_iv[flow] = iv;
        flow_seq[flow] = seq;
      end else if (kind == "R") begin
        void'($sscanf(line, "R %h %h %d %h %h %h %d %h", mode, tuser, beats, seed, record_kind, bad, outlen, crc));
        rec_mode.push_back(mode);
        rec_tuser.push_back(tuser);
        rec_beats.push_back(beats);
        rec_seed.push_back(seed[7:0]);
        rec_kind.push_back(record_kind);
        rec_bad.push_back(bad);
        rec_outlen.push_back(outlen);
        rec_crc.push_back(crc);
        rec_first_beat.push_back(beat_data.size());
        rec_first_expect.push_back(expect_data.size());
      end else if (kind == "B") begin
        void'($sscanf(line, "B %h %h %h", data, keep, last));
        beat_data.push_back(data);
        beat_keep.push_back(keep[15:0]);
        beat_last.push_back(last[0]);
      end else if (kind == "E") begin
        void'($sscanf(line, "E %h", data));
        expect_data.push_back(data);
      end
    end
    $fclose(fd);
  endtask

  function automatic logic [15:0] tail_keep(input int length);
    return (length % 16 == 0) ? 16'hffff : 16'((1 << (length % 16)) - 1);
  endfunction

  // beat b of record r as sent
  task automatic beat_of(input int r, input int b, output logic [127:0] data, output logic [15:0] keep,
                         output logic last);
    if (rec_seed[r] == 0) begin
      data = beat_data[rec_first_beat[r] + b];
      keep = beat_keep[rec_first_beat[r] + b];
      last = beat_last[rec_first_beat[r] + b];
    end else begin
      for (int j = 0; j < 16; j++)
        data[8*j +: 8] = pattern_byte(rec_seed[r], 16*b + j);
      last = (b == rec_beats[r] - 1);
      keep = last ? tail_keep(int'(rec_tuser[r][30:16])) : 16'hffff;
    end
  endtask

  function automatic bit reaches_context(input int r);
    return rec_kind[r] != 1;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // the record whose input is being sent and the one whose output is awaited
  int send_rec = 0;
  int out_rec = 0;
  int req_rec = 0;
  bit sending_done = 0;
  bit first_beat = 0;
  longint first_taken [int];

  // limit terms that change every cycle, so that each request shows the cycle of its first beat
  function automatic logic [65:0] terms_at(input longint when);
    return {when[1:0], when[63:0]};
  endfunction

  assign limit_terms = terms_at(cycle);

  always @(posedge clk)
    if (s_axis_tvalid && s_axis_tready && first_beat)
      first_taken[send_rec] = cycle;

  function automatic int mode_at(input int r);
    return (r < rec_mode.size()) ? rec_mode[r] : 1;
  endfunction

  // plaintext source
  initial begin
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    // inputs change at the falling edge, so tready read there holds until the rising edge
    wait (rst_n);
    @(negedge clk);
    for (int r = 0; r < rec_mode.size(); r++) begin
      send_rec = r;
      for (int b = 0; b < rec_beats[r]; b++) begin
        bit taken;
        if (rec_mode[r] == 0)
          while ($urandom_range(99) < 30) begin
            s_axis_tvalid = 1'b0;
            @(negedge clk);
          end
        beat_of(r, b, data, keep, last);
        s_axis_tdata = data;
        s_axis_tkeep = keep;
        s_axis_tlast = last;
        s_axis_tuser = (b == 0) ? rec_tuser[r] : {$urandom};
        first_beat = (b == 0);
        s_axis_tvalid = 1'b1;
        do begin
          taken = s_axis_tready;
          @(negedge clk);
        end while (!taken);
      end
    end
    s_axis_tvalid = 1'b0;
    sending_done = 1;
  end

  // context stand-in
  logic         pipe_valid [CTX_LAT];
  logic         pipe_drop [CTX_LAT];
  logic         pipe_gen [CTX_LAT];
  logic [127:0] pipe_key [CTX_LAT];
  logic [127:0] pipe_h [CTX_LAT];
  logic [95:0]  pipe_nonce [CTX_LAT];
  logic [63:0]  seq_now [256];

  initial
    ctx_req_ready = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CTX_LAT; i++)
        pipe_valid[i] <= 1'b0;
      for (int i = 0; i < 256; i++)
        seq_now[i] <= flow_seq[i];
      ctx_req_ready <= 1'b0;
    end else begin
      for (int i = 1; i < CTX_LAT; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_drop[i] <= pipe_drop[i-1];
        pipe_gen[i] <= pipe_gen[i-1];
        pipe_key[i] <= pipe_key[i-1];
        pipe_h[i] <= pipe_h[i-1];
        pipe_nonce[i] <= pipe_nonce[i-1];
      end
      pipe_valid[0] <= 1'b0;
      if (ctx_req_valid && ctx_req_ready) begin
        int flow;
        logic [95:0] nonce;
        while (req_rec < rec_kind.size() && !reaches_context(req_rec))
          req_rec++;
        if (req_rec >= rec_kind.size())
          fail("context request with no record left");
        else begin
          if (ctx_req_flow != rec_tuser[req_rec][7:0])
            fail($sformatf("record %0d: context request for flow %0d, expected %0d", req_rec, ctx_req_flow,
                           rec_tuser[req_rec][7:0]));
          if (ctx_req_update != rec_tuser[req_rec][31])
            fail($sformatf("record %0d: update bit %0d in the request", req_rec, ctx_req_update));
          // the first beat is registered once before the descriptor takes the terms
          if (!first_taken.exists(req_rec) || ctx_req_limit != terms_at(first_taken[req_rec] + 1))
            fail($sformatf("record %0d: limit terms %h in the request", req_rec, ctx_req_limit));
          // marked by every close of its flow after its first beat was registered
          if (ctx_req_stale != closed_between(req_rec, cycle))
            fail($sformatf("record %0d: request marked %0d after the closes of its flow", req_rec, ctx_req_stale));
          rsp_order.push_back(req_rec);
          req_rec++;
        end
        flow = ctx_req_flow;
        nonce = flow_iv[flow];
        for (int j = 0; j < 8; j++)
          nonce[8*(4+j) +: 8] ^= seq_now[flow][63-8*j -: 8];
        if (flow_valid[flow])
          seq_now[flow] <= seq_now[flow] + 1;
        pipe_valid[0] <= 1'b1;
        pipe_drop[0] <= !flow_valid[flow];
        pipe_gen[0] <= flow_gen[flow];
        pipe_key[0] <= flow_key[flow];
        pipe_h[0] <= flow_h[flow];
        pipe_nonce[0] <= nonce;
      end
      ctx_req_ready <= (mode_at(req_rec) == 1) || ($urandom_range(99) < 75);
    end
  end

  assign ctx_rsp_valid = pipe_valid[CTX_LAT-1];
  assign ctx_rsp_drop = pipe_drop[CTX_LAT-1];
  assign ctx_rsp_gen = pipe_gen[CTX_LAT-1];
  assign ctx_rsp_key = pipe_key[CTX_LAT-1];
  assign ctx_rsp_h = pipe_h[CTX_LAT-1];
  assign ctx_rsp_nonce = pipe_nonce[CTX_LAT-1];

  // key schedule stand-in, which borrows a lane now and then outside the full-rate records
  logic [127:0] ks_expect;
  bit           ks_waiting = 0;
  int           ks_count = 0;
  longint       ks_since;

  always @(posedge clk) begin
    if (!rst_n) begin
      ks_aes_req_valid <= 1'b0;
    end else begin
      if (ks_aes_req_valid && ks_aes_req_ready) begin
        ks_aes_req_valid <= 1'b0;
        ks_expect <= aes128(ks_aes_req_key, '0);
        ks_waiting <= 1;
        ks_since <= cycle;
      end else if (!ks_aes_req_valid && !ks_waiting && mode_at(send_rec) == 0 && !sending_done
                   && $urandom_range(499) == 0) begin
        ks_aes_req_valid <= 1'b1;
        ks_aes_req_key <= {$urandom, $urandom, $urandom, $urandom};
      end
      if (ks_aes_rsp_valid) begin
        if (!ks_waiting)
          fail("key schedule response with no request");
        else if (ks_aes_rsp_block != ks_expect)
          fail("key schedule response differs from AES(key, 0)");
        ks_waiting <= 0;
        ks_count++;
      end
      if (ks_waiting && cycle - ks_since > 200)
        fail("key schedule response missing");
    end
  end

  // connection closes at random, and the records taken before each
  int     rsp_order [$];
  longint close_at [$];
  logic [7:0] close_of [$];
  int     bad_rec [$];

  initial
    close_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ctx_rsp_valid) begin
        if (rsp_order.size() == 0)
          fail("context response with no request");
        else
          void'(rsp_order.pop_front());
      end
      if (close_valid) begin
        close_at.push_back(cycle);
        close_of.push_back(close_flow);
      end
      close_valid <= ($urandom_range(99) < 3);
      close_flow <= rec_tuser[$urandom_range(rec_tuser.size() - 1)][7:0];
    end
  end

  function automatic bit closed_between(input int r, input longint now);
    if (!first_taken.exists(r))
      return 0;
    foreach (close_at[i])
      if (close_at[i] > first_taken[r] && close_at[i] < now && close_of[i] == rec_tuser[r][7:0])
        return 1;
    return 0;
  endfunction

  // length faults and malformed records
  int drop_expect [$];
  int bad_expect [$];
  int drops_seen = 0;
  int bads_seen = 0;

  initial
    bad_ready = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (drop_valid) begin
        if (drops_seen >= drop_expect.size())
          fail($sformatf("unexpected length fault report for flow %0d", drop_flow));
        else if (drop_flow != drop_expect[drops_seen][7:0])
          fail($sformatf("length fault report for flow %0d, expected %0d", drop_flow, drop_expect[drops_seen]));
        drops_seen++;
      end
      if (bad_valid && bad_ready) begin
        if (bads_seen >= bad_expect.size())
          fail($sformatf("unexpected malformed report for flow %0d", bad_flow));
        else if (bad_flow != bad_expect[bads_seen][7:0])
          fail($sformatf("malformed report for flow %0d, expected %0d", bad_flow, bad_expect[bads_seen]));
        else if (bad_stale != closed_between(bad_rec[bads_seen], cycle))
          fail($sformatf("malformed report of record %0d marked %0d after the closes of its flow", bad_rec[bads_seen],
                         bad_stale));
        bads_seen++;
      end
      bad_ready <= ($urandom_range(99) < 50);
    end
  end

  // record sink
  byte unsigned got [$];
  logic [9:0] first_user;
  longint first_beat_cycle [$];
  int     first_beat_rec [$];
  longint last_progress = 0;

  // backpressure
  // records of mode 1 are taken at full rate. The others get episodes of each pattern in turn, every one
  // after a stall that fills the block buffer, so that beats are waiting when the pattern starts.
  typedef enum int {FILL, RANDOM, LOW_ONE, LOW_TWO, LOW_MANY, TOGGLE, NEW_BEAT, PATTERNS} pattern_t;

  // ready codes: low, high, or high except in the first cycle of each new beat
  localparam int LOW = 0;
  localparam int HIGH = 1;
  localparam int REFUSE_NEW = 2;

  int       schedule_code [$];
  pattern_t schedule_pattern [$];
  int       ready_code = LOW;
  pattern_t pattern_now = FILL;
  pattern_t pattern_before = FILL;
  pattern_t next_pattern = RANDOM;
  logic     valid_before = 1'b0;
  logic     taken_before = 1'b0;

  task automatic plan(input pattern_t pattern, input int code, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      schedule_code.push_back(code);
      schedule_pattern.push_back(pattern);
    end
  endtask

  task automatic plan_episode(input pattern_t pattern);
    plan(FILL, LOW, $urandom_range(40, 20));
    plan(FILL, HIGH, $urandom_range(3, 1));
    case (pattern)
      RANDOM:
        for (int i = 0; i < 32; i++)
          plan(pattern, ($urandom_range(99) < 60) ? HIGH : LOW, 1);
      LOW_ONE, LOW_TWO:
        repeat (3) begin
          plan(pattern, LOW, (pattern == LOW_ONE) ? 1 : 2);
          plan(pattern, HIGH, $urandom_range(8, 1));
        end
      LOW_MANY: begin
        plan(pattern, LOW, $urandom_range(64, 8));
        plan(pattern, HIGH, $urandom_range(8, 1));
      end
      TOGGLE:
        for (int i = 0; i < 24; i++)
          plan(pattern, i % 2, 1);
      default:
        plan(pattern, REFUSE_NEW, 24);
    endcase
  endtask

  wire new_beat = m_axis_tvalid && (!valid_before || taken_before);

  assign m_axis_tready = (ready_code == HIGH) || (ready_code == REFUSE_NEW && !new_beat);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_code <= LOW;
      valid_before <= 1'b0;
      taken_before <= 1'b0;
    end else begin
      valid_before <= m_axis_tvalid;
      taken_before <= m_axis_tvalid && m_axis_tready;
      pattern_before <= pattern_now;
      if (mode_at(out_rec) == 1) begin
        ready_code <= HIGH;
      end else begin
        if (schedule_code.size() == 0) begin
          plan_episode(next_pattern);
          next_pattern = (next_pattern == NEW_BEAT) ? RANDOM : pattern_t'(next_pattern + 1);
        end
        ready_code <= schedule_code.pop_front();
        pattern_now <= schedule_pattern.pop_front();
      end
    end
  end

  // stream protocol and throughput of the output stage
  // a beat must hold while it waits. The output stage must fill under every pattern, and skid_valid
  // marks it full with either setting of READY_SLICE.
  logic         waiting = 1'b0;
  logic [154:0] waiting_beat;
  logic         full_before = 1'b0;
  int           full_count [PATTERNS];
  int           refused_new = 0;
  int           run = 0;
  int           longest_run = 0;

  initial
    foreach (full_count[p])
      full_count[p] = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      full_before <= 1'b0;
      run <= 0;
    end else begin
      if (waiting && !m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (waiting && {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast} != waiting_beat)
        fail("output beat changed while waiting for m_axis_tready");
      waiting <= m_axis_tvalid && !m_axis_tready;
      waiting_beat <= {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};
      full_before <= dut.u_out.skid_valid;
      if (dut.u_out.skid_valid && !full_before)
        full_count[pattern_before]++;
      if (new_beat && !m_axis_tready)
        refused_new++;
      if (m_axis_tvalid && m_axis_tready) begin
        run <= run + 1;
        if (run + 1 > longest_run)
          longest_run <= run + 1;
      end else begin
        run <= 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      last_progress <= cycle;
      while (out_rec < rec_kind.size() && rec_kind[out_rec] != 0)
        out_rec++;
      if (out_rec >= rec_kind.size()) begin
        fail("output beat with no record left");
      end else begin
        int r;
        int count;
        r = out_rec;
        if (got.size() == 0) begin
          first_user = m_axis_tuser;
          first_beat_cycle.push_back(cycle);
          first_beat_rec.push_back(r);
        end
        if (m_axis_tuser[8:0] != {flow_gen[rec_tuser[r][7:0]], rec_tuser[r][7:0]})
          fail($sformatf("record %0d: tuser %03h", r, m_axis_tuser));
        if (!m_axis_tlast && m_axis_tuser[9])
          fail($sformatf("record %0d: malformed bit before the last beat", r));
        count = 16;
        if (m_axis_tlast) begin
          count = rec_outlen[r] - got.size();
          if (count < 1 || count > 16)
            fail($sformatf("record %0d: tlast after %0d bytes, expected %0d", r, got.size() + 16, rec_outlen[r]));
        end
        if (m_axis_tkeep != ((count >= 16) ? 16'hffff : 16'((1 << count) - 1)))
          fail($sformatf("record %0d: tkeep %04h", r, m_axis_tkeep));
        for (int j = 0; j < 16; j++)
          if (j < count)
            got.push_back(m_axis_tdata[8*j +: 8]);
        if (!m_axis_tlast && got.size() >= rec_outlen[r])
          fail($sformatf("record %0d: no tlast at %0d bytes", r, rec_outlen[r]));
        if (m_axis_tlast) begin
          logic [31:0] crc;
          crc = 32'hffffffff;
          foreach (got[k])
            crc = crc32_byte(crc, got[k]);
          crc = ~crc;
          if (m_axis_tuser[9] != rec_bad[r][0])
            fail($sformatf("record %0d: malformed bit %0d, expected %0d", r, m_axis_tuser[9], rec_bad[r]));
          if (got.size() == rec_outlen[r] && crc != rec_crc[r])
            fail($sformatf("record %0d (%0d bytes): crc %08h, expected %08h", r, rec_tuser[r][30:16], crc,
                           rec_crc[r]));
          if (rec_seed[r] == 0 && got.size() == rec_outlen[r])
            for (int k = 0; k < rec_outlen[r]; k++)
              if (got[k] != expect_data[rec_first_expect[r] + k/16][8*(k%16) +: 8]) begin
                fail($sformatf("record %0d: byte %0d is %02h, expected %02h", r, k, got[k],
                               expect_data[rec_first_expect[r] + k/16][8*(k%16) +: 8]));
                break;
              end
          got.delete();
          out_rec++;
        end
      end
    end
  end

  // protocol checks on the unit interfaces
  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(lane_in_valid) > 1)
        fail("more than one lane valid");
      if (ghash_start && ghash_busy)
        fail("ghash start while busy");
    end
  end

  // run
  initial begin
    int expected_outputs;
    load_vectors();
    build_sbox();
    foreach (rec_kind[r]) begin
      if (rec_kind[r] == 1)
        drop_expect.push_back(rec_tuser[r][7:0]);
      if (rec_kind[r] == 0 && rec_bad[r] != 0) begin
        bad_expect.push_back(rec_tuser[r][7:0]);
        bad_rec.push_back(r);
      end
    end
    $display("framer_tb: LANES %0d, lane model %0d, %0d records", LANES, LANE_MODE, rec_kind.size());
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(posedge clk);
      if (sending_done && out_rec >= rec_kind.size())
        break;
      if (sending_done) begin
        int r;
        r = out_rec;
        while (r < rec_kind.size() && rec_kind[r] != 0)
          r++;
        if (r >= rec_kind.size())
          break;
      end
      if (cycle - last_progress > 30000) begin
        fail($sformatf("no output for 30000 cycles, waiting for record %0d", out_rec));
        break;
      end
    end
    repeat (200) @(posedge clk);
    report();
  end

  task automatic report();
    longint gaps [$];
    real average;
    real mbps;
    // full-size records at full rate, back to back
    for (int i = 1; i < first_beat_rec.size(); i++) begin
      int a;
      int b;
      a = first_beat_rec[i-1];
      b = first_beat_rec[i];
      if (rec_mode[a] == 1 && rec_mode[b] == 1 && rec_tuser[a][30:16] == FULL && rec_tuser[b][30:16] == FULL)
        gaps.push_back(first_beat_cycle[i] - first_beat_cycle[i-1]);
    end
    $write("full-size record intervals (cycles):");
    foreach (gaps[i])
      $write(" %0d", gaps[i]);
    $write("\n");
    if (gaps.size() < 8)
      fail($sformatf("only %0d intervals between full-size records", gaps.size()));
    else begin
      longint total;
      // skip the first interval, which still fills the pipeline
      total = 0;
      for (int i = 1; i < gaps.size(); i++)
        total += gaps[i];
      average = real'(total) / (gaps.size() - 1);
      mbps = 131072.0 * 1000.0 / (average * 0.914285);
      $display("steady state: %0.2f cycles per full-size record over %0d records, %0.0f Mb/s", average,
               gaps.size() - 1, mbps);
      // records alternate by a few cycles because 1,026 blocks is not a multiple of the lane slots, so
      // the mean is held to the bound and each record only loosely.
      if (LANES == 2 && (average < 5129.0 || average > 5131.0))
        fail($sformatf("full-size records take %0.2f cycles, expected 5130", average));
      if (LANES > 2 && average > 4114.0)
        fail($sformatf("full-size records take %0.2f cycles with %0d lanes", average, LANES));
      for (int i = 1; i < gaps.size(); i++)
        if (gaps[i] > average + 4 || gaps[i] < average - 4)
          fail($sformatf("full-size record took %0d cycles", gaps[i]));
    end
    if (drops_seen != drop_expect.size())
      fail($sformatf("%0d length fault reports, expected %0d", drops_seen, drop_expect.size()));
    if (bads_seen != bad_expect.size())
      fail($sformatf("%0d malformed reports, expected %0d", bads_seen, bad_expect.size()));
    if (ks_count == 0)
      fail("no key schedule borrow was exercised");
    $display("output buffer full after fill %0d, random %0d, low 1 %0d, low 2 %0d, low many %0d, toggle %0d, new beat %0d",
             full_count[FILL], full_count[RANDOM], full_count[LOW_ONE], full_count[LOW_TWO], full_count[LOW_MANY],
             full_count[TOGGLE], full_count[NEW_BEAT]);
    $display("new beats refused %0d, longest run of beats on consecutive cycles %0d", refused_new, longest_run);
    for (pattern_t p = LOW_ONE; p < PATTERNS; p = pattern_t'(p + 1))
      if (full_count[p] == 0)
        fail($sformatf("output buffer never full under backpressure pattern %s", p.name()));
    if (refused_new == 0)
      fail("m_axis_tready never fell with a new beat");
    if (longest_run < MIN_RUN)
      fail($sformatf("at most %0d beats on consecutive cycles, expected %0d", longest_run, MIN_RUN));
    if (req_rec != rec_kind.size()) begin
      int left;
      left = 0;
      for (int r = req_rec; r < rec_kind.size(); r++)
        if (reaches_context(r))
          left++;
      if (left != 0)
        fail($sformatf("%0d records never asked for their context", left));
    end
    $display("records %0d, length faults %0d, malformed %0d, lane borrows %0d, cycles %0d", rec_kind.size(),
             drops_seen, bads_seen, ks_count, cycle);
    if (errors == 0)
      $display("PASS");
    else begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1, "framer_tb failed");
    end
    $finish;
  endtask

endmodule
