`timescale 1ns/1ps

module context_tb;

localparam FW = 9;
localparam NONE = 0;
localparam QUEUED = 1;
localparam ACTIVE = 2;

reg clk = 1'b0;
always #0.5 clk = !clk;

reg          rst_n;
reg          ctx_req_valid;
wire         ctx_req_ready;
reg  [7:0]   ctx_req_flow;
reg          ctx_req_update;
reg          ctx_req_stale = 1'b0;
wire         ctx_rsp_valid;
wire         ctx_rsp_drop;
wire         ctx_rsp_gen;
wire [127:0] ctx_rsp_key;
wire [127:0] ctx_rsp_h;
wire [95:0]  ctx_rsp_nonce;
reg          drop_valid;
reg  [7:0]   drop_flow;
reg          bad_valid;
wire         bad_ready;
reg  [7:0]   bad_flow;
reg          bad_stale = 1'b0;
wire         close_valid;
wire [7:0]   close_flow;
wire [65:0]  limit_terms;
wire [65:0]  ctx_req_limit;
wire         job_valid;
wire         job_ready;
wire [7:0]   job_flow;
wire         job_kind;
wire [255:0] job_secret;
reg          done_valid;
wire         done_ready;
reg  [7:0]   done_flow;
reg          done_kind;
reg  [255:0] done_secret;
reg  [127:0] done_key;
reg  [95:0]  done_iv;
reg  [127:0] done_h;
reg          cmd_valid;
wire         cmd_ready;
reg  [2:0]   cmd_op;
reg  [7:0]   cmd_flow;
reg  [255:0] cmd_secret;
reg  [63:0]  cmd_limit;
wire         evt_valid;
wire         evt_ready;
wire [7:0]   evt_flow;
wire         evt_kind;
wire [1:0]   err_status;
wire [15:0]  err_drop_count;
wire [7:0]   err_drop_flow;
wire [15:0]  err_mal_count;
wire [7:0]   err_mal_flow;

ktx_context dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .ctx_req_valid  (ctx_req_valid),
    .ctx_req_ready  (ctx_req_ready),
    .ctx_req_flow   (ctx_req_flow),
    .ctx_req_update (ctx_req_update),
    .ctx_req_limit  (ctx_req_limit),
    .ctx_req_stale  (ctx_req_stale),
    .ctx_rsp_valid  (ctx_rsp_valid),
    .ctx_rsp_drop   (ctx_rsp_drop),
    .ctx_rsp_gen    (ctx_rsp_gen),
    .ctx_rsp_key    (ctx_rsp_key),
    .ctx_rsp_h      (ctx_rsp_h),
    .ctx_rsp_nonce  (ctx_rsp_nonce),
    .drop_valid     (drop_valid),
    .drop_flow      (drop_flow),
    .bad_valid      (bad_valid),
    .bad_ready      (bad_ready),
    .bad_flow       (bad_flow),
    .bad_stale      (bad_stale),
    .close_valid    (close_valid),
    .close_flow     (close_flow),
    .limit_terms    (limit_terms),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_flow       (job_flow),
    .job_kind       (job_kind),
    .job_secret     (job_secret),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_flow      (done_flow),
    .done_kind      (done_kind),
    .done_secret    (done_secret),
    .done_key       (done_key),
    .done_iv        (done_iv),
    .done_h         (done_h),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_flow       (cmd_flow),
    .cmd_secret     (cmd_secret),
    .cmd_limit      (cmd_limit),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_flow       (evt_flow),
    .evt_kind       (evt_kind),
    .err_status     (err_status),
    .err_drop_count (err_drop_count),
    .err_drop_flow  (err_drop_flow),
    .err_mal_count  (err_mal_count),
    .err_mal_flow   (err_mal_flow)
);

// a request carries the limit terms of its first beat, which here is its acceptance
assign ctx_req_limit = limit_terms;

integer cycle = 0;
integer records = 0;
string  test_name = "reset";

task automatic fail(input string what);
    begin
        $display("FAIL %s cycle %0d: %s", test_name, cycle, what);
        $fatal(1, "context_tb failed");
    end
endtask

// key schedule stand-in

function automatic [255:0] mix(input [255:0] value, input [7:0] label);
    begin
        mix = {value[222:0], value[255:223]} ^ (value >> 17) ^ {8{32'h9E3779B9 ^ {24'd0, label}}};
    end
endfunction

reg          ks_busy;
reg  [7:0]   ks_flow;
reg          ks_kind;
reg  [255:0] ks_secret;
integer      ks_finish_at;
integer      ks_delay_min = 2;
integer      ks_delay_max = 30;
integer      ks_release_at = -1;

assign job_ready = !ks_busy && !done_valid;

// register block stand-in for events
reg evt_take;
reg evt_follow_done;
assign evt_ready = evt_follow_done ? done_ready : evt_take;

// reference of the flag table and memories

reg          m_valid [0:255];
reg          m_live [0:255];
reg          m_ready [0:255];
reg          m_pending [0:255];
reg  [1:0]   m_job [0:255];
reg          m_kind [0:255];
reg          m_derived [0:255];
reg          m_installed [0:255];
reg  [127:0] m_key [0:1][0:255];
reg  [127:0] m_h [0:1][0:255];
reg  [95:0]  m_iv [0:1][0:255];
reg          m_known [0:1][0:255];
reg  [63:0]  m_seq [0:255];
reg  [255:0] m_secret [0:255];
reg  [63:0]  m_limit;
reg  [7:0]   m_pointer;
reg  [7:0]   m_act_flow;
reg          m_act_gen;
reg          m_act_kind;
reg          m_act_valid;
integer      m_drop_count;
reg  [7:0]   m_drop_flow;
integer      m_mal_count;
reg  [7:0]   m_mal_flow;
reg  [1:0]   m_status;
integer      closed_drops;
integer      m_switches [0:255];
integer      m_requests [0:255];
integer      m_completions [0:1][0:255];
integer      m_events [0:1][0:255];
bit          used_nonce [bit [223:0]];

// queued set seen by the candidate register, one cycle old
reg  [255:0] queued_now;
reg  [255:0] queued_before;
reg  [7:0]   pointer_now;
reg  [7:0]   pointer_before;
integer      cmd_taken_at;
integer      bad_taken_at;

// records in flight
integer      rec_accept [$];
reg  [7:0]   rec_flow_q [$];
reg          rec_update_q [$];
reg  [65:0]  rec_limit [$];
reg          rec_closed [$];

// a record that found its next generation not yet derived, waiting to start again
reg          m_wait;
reg  [7:0]   m_wait_flow;
reg          m_wait_update;
reg  [65:0]  m_wait_limit;
reg          m_wait_closed;
reg          m_hold;
integer      holds = 0;

// the connection close after an INSTALL or RETIRE, and the last SET_LIMIT
integer      close_at;
reg  [7:0]   close_expect;
integer      limit_set_at;
integer      rsp_cycle [$];
reg          rsp_drop [$];
reg          rsp_gen [$];
reg  [127:0] rsp_key [$];
reg  [127:0] rsp_h [$];
reg  [95:0]  rsp_nonce [$];

// wait counts
integer cmd_wait;
integer done_wait;
integer worst_cmd_wait;
integer worst_done_wait;

task automatic model_reset();
    integer flow;
    begin
        for (flow = 0; flow < 256; flow = flow + 1) begin
            m_valid[flow] = 1'b0;
            m_live[flow] = 1'b0;
            m_ready[flow] = 1'b0;
            m_pending[flow] = 1'b0;
            m_job[flow] = NONE;
            m_kind[flow] = 1'b0;
            m_derived[flow] = 1'b0;
            m_installed[flow] = 1'b0;
        end
        m_limit = 64'd0;
        m_pointer = 8'd0;
        m_act_valid = 1'b0;
        m_drop_count = 0;
        m_drop_flow = 8'd0;
        m_mal_count = 0;
        m_mal_flow = 8'd0;
        m_status = 2'd0;
        closed_drops = 0;
        queued_now = 256'd0;
        queued_before = 256'd0;
        pointer_now = 8'd0;
        pointer_before = 8'd0;
        rec_accept.delete();
        rec_flow_q.delete();
        rec_update_q.delete();
        rec_limit.delete();
        rec_closed.delete();
        m_wait = 1'b0;
        m_hold = 1'b0;
        close_at = -10;
        limit_set_at = -10;
        rsp_cycle.delete();
        rsp_drop.delete();
        rsp_gen.delete();
        rsp_key.delete();
        rsp_h.delete();
        rsp_nonce.delete();
        cmd_wait = 0;
        done_wait = 0;
    end
endtask

function automatic [95:0] seq_mask(input [63:0] seq);
    integer byte_index;
    begin
        seq_mask = 96'd0;
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
            seq_mask[8*(4+byte_index) +: 8] = seq[63-8*byte_index -: 8];
    end
endfunction

function automatic [8:0] round_robin(input [255:0] bits, input [7:0] start);
    integer step;
    reg [7:0] flow;
    begin
        round_robin = 9'd0;
        for (step = 255; step >= 0; step = step - 1) begin
            flow = start + step[7:0];
            if (bits[flow])
                round_robin = {1'b1, flow};
        end
    end
endfunction

function automatic integer saturate(input integer count);
    begin
        saturate = count > 65535 ? 65535 : count;
    end
endfunction

// record, last cycle of its read-modify-write
task automatic model_record(input [7:0] flow, input update, input [65:0] limit, input closed);
    reg         sw;
    reg         gen;
    reg  [63:0] used;
    reg         request;
    reg  [223:0] nonce_id;
    begin
        m_hold = m_valid[flow] && !closed && m_pending[flow] && !m_ready[flow];
        m_wait = m_hold;
        if (m_hold)
            holds = holds + 1;
        if (m_hold) begin
            m_wait_flow = flow;
            m_wait_update = update;
            m_wait_limit = limit;
            m_wait_closed = closed;
        end else begin
        rsp_cycle.push_back(cycle + 1);
        if (!m_valid[flow] || closed) begin
            if (m_valid[flow])
                closed_drops = closed_drops + 1;
            rsp_drop.push_back(1'b1);
            rsp_gen.push_back(1'b0);
            rsp_key.push_back(128'd0);
            rsp_h.push_back(128'd0);
            rsp_nonce.push_back(96'd0);
            m_drop_count = m_drop_count + 1;
            m_drop_flow = flow;
            m_status[0] = 1'b1;
        end else begin
            sw = m_pending[flow] && m_ready[flow];
            gen = m_live[flow] ^ sw;
            used = sw ? 64'd0 : m_seq[flow];
            if (!m_known[gen][flow])
                fail($sformatf("flow %0d record on generation %0d that was never written", flow, gen));
            rsp_drop.push_back(1'b0);
            rsp_gen.push_back(gen);
            rsp_key.push_back(m_key[gen][flow]);
            rsp_h.push_back(m_h[gen][flow]);
            rsp_nonce.push_back(m_iv[gen][flow] ^ seq_mask(used));
            nonce_id = {m_key[gen][flow], m_iv[gen][flow] ^ seq_mask(used)};
            if (used_nonce.exists(nonce_id))
                fail($sformatf("flow %0d reuses a nonce at sequence %0d", flow, used));
            used_nonce[nonce_id] = 1'b1;

            request = update || limit[65] && (sw ? limit[64] : used >= limit[63:0]);
            if (request)
                m_requests[flow] = m_requests[flow] + 1;
            if (sw)
                m_switches[flow] = m_switches[flow] + 1;
            m_pending[flow] = request;
            m_live[flow] = gen;
            if (sw) begin
                m_ready[flow] = 1'b0;
                if (m_job[flow] == NONE) begin
                    m_job[flow] = QUEUED;
                    m_kind[flow] = 1'b0;
                end
            end
            m_seq[flow] = used + 64'd1;
        end
        end
    end
endtask

task automatic model_command(input [2:0] op, input [7:0] flow, input [255:0] secret, input [63:0] limit);
    begin
        if ((op == 3'd1 || op == 3'd2) && m_job[flow] == ACTIVE)
            fail($sformatf("command %0d taken while flow %0d has an active job", op, flow));
        case (op)
            3'd1: begin
                m_valid[flow] = 1'b0;
                m_ready[flow] = 1'b0;
                m_pending[flow] = 1'b0;
                m_job[flow] = QUEUED;
                m_kind[flow] = 1'b1;
                m_secret[flow] = secret;
            end
            3'd2: begin
                m_valid[flow] = 1'b0;
                m_ready[flow] = 1'b0;
                m_pending[flow] = 1'b0;
                m_job[flow] = NONE;
            end
            3'd3: m_limit = limit;
            3'd4: begin
                m_drop_count = 0;
                m_drop_flow = 8'd0;
                m_mal_count = 0;
                m_mal_flow = 8'd0;
                m_status = 2'd0;
            end
            default: ;
        endcase
    end
endtask

task automatic model_bad(input [7:0] flow, input stale);
    begin
        if (m_job[flow] == ACTIVE)
            fail($sformatf("malformed retire taken while flow %0d has an active job", flow));
        if (!stale) begin
            m_valid[flow] = 1'b0;
            m_ready[flow] = 1'b0;
            m_pending[flow] = 1'b0;
            m_job[flow] = NONE;
        end
        m_mal_count = m_mal_count + 1;
        m_mal_flow = flow;
        m_status[1] = 1'b1;
    end
endtask

task automatic model_start(input [7:0] flow);
    reg [8:0] expected;
    begin
        if (m_job[flow] != QUEUED)
            fail($sformatf("job start for flow %0d, which is not queued", flow));
        if (m_act_valid)
            fail("job start while a job is active");
        expected = round_robin(queued_before, pointer_before);
        if (!expected[8] || expected[7:0] != flow)
            fail($sformatf("job start for flow %0d, round robin expects %0d", flow, expected[7:0]));
        m_job[flow] = ACTIVE;
        m_act_valid = 1'b1;
        m_act_flow = flow;
        m_act_gen = !m_live[flow];
        m_act_kind = m_kind[flow];
        m_pointer = flow + 8'd1;
    end
endtask

task automatic model_done();
    reg [7:0] flow;
    reg       gen;
    begin
        flow = m_act_flow;
        gen = m_act_gen;
        if (gen == m_live[flow])
            fail($sformatf("flow %0d job writes the live generation", flow));
        if (m_ready[flow])
            fail($sformatf("flow %0d job overwrites keys that are ready", flow));
        m_key[gen][flow] = done_key;
        m_h[gen][flow] = done_h;
        m_iv[gen][flow] = done_iv;
        m_known[gen][flow] = 1'b1;
        m_secret[flow] = done_secret;
        m_ready[flow] = 1'b1;
        m_job[flow] = NONE;
        if (m_act_kind) begin
            m_valid[flow] = 1'b1;
            m_pending[flow] = 1'b1;
            m_installed[flow] = 1'b1;
        end else begin
            m_derived[flow] = 1'b1;
        end
        m_completions[m_act_kind][flow] = m_completions[m_act_kind][flow] + 1;
        m_act_valid = 1'b0;
    end
endtask

// observation at every edge
reg [2:0] writers;

always @(posedge clk) begin
    integer index;
    reg [7:0] flow;

    cycle = cycle + 1;
    if (cycle > 400000)
        fail("bench time-out");
    queued_before = queued_now;
    pointer_before = pointer_now;
    for (index = 0; index < 256; index = index + 1)
        queued_now[index] = m_job[index] == QUEUED;
    pointer_now = m_pointer;
    writers = 3'd0;

    if (!rst_n) begin
        model_reset();
        ks_busy <= 1'b0;
        done_valid <= 1'b0;
    end else begin
        // response, exactly three cycles after acceptance
        if (rsp_cycle.size() != 0 && rsp_cycle[0] == cycle) begin
            if (!ctx_rsp_valid)
                fail("no response three cycles after acceptance");
            if (ctx_rsp_drop != rsp_drop[0])
                fail($sformatf("response drop %0d, expected %0d", ctx_rsp_drop, rsp_drop[0]));
            if (!rsp_drop[0]) begin
                if (ctx_rsp_gen != rsp_gen[0])
                    fail("response generation");
                if (ctx_rsp_key != rsp_key[0])
                    fail("response key");
                if (ctx_rsp_h != rsp_h[0])
                    fail("response GHASH key");
                if (ctx_rsp_nonce != rsp_nonce[0])
                    fail($sformatf("response nonce %h, expected %h", ctx_rsp_nonce, rsp_nonce[0]));
            end
            void'(rsp_cycle.pop_front());
            void'(rsp_drop.pop_front());
            void'(rsp_gen.pop_front());
            void'(rsp_key.pop_front());
            void'(rsp_h.pop_front());
            void'(rsp_nonce.pop_front());
        end else if (ctx_rsp_valid) begin
            fail("response without a record start three cycles before");
        end

        // record read-modify-write completes two cycles after acceptance
        if (rec_accept.size() != 0 && rec_accept[0] == cycle - 2) begin
            model_record(rec_flow_q[0], rec_update_q[0], rec_limit[0], rec_closed[0]);
            if (m_valid[rec_flow_q[0]] && !rec_closed[0] && !m_hold)
                writers = writers + 3'd1;
            void'(rec_accept.pop_front());
            void'(rec_flow_q.pop_front());
            void'(rec_update_q.pop_front());
            void'(rec_limit.pop_front());
            void'(rec_closed.pop_front());
        end
        if (ctx_req_valid && ctx_req_ready) begin
            if (m_wait)
                fail("a request taken while a record waits");
            records = records + 1;
            rec_accept.push_back(cycle);
            rec_flow_q.push_back(ctx_req_flow);
            rec_update_q.push_back(ctx_req_update);
            rec_limit.push_back(ctx_req_limit);
            rec_closed.push_back(ctx_req_stale);
        end

        // the waiting record starts again
        if (dut.take_record && dut.rec_wait_q) begin
            if (!m_wait)
                fail("a record starts again with none waiting");
            rec_accept.push_back(cycle);
            rec_flow_q.push_back(m_wait_flow);
            rec_update_q.push_back(m_wait_update);
            rec_limit.push_back(m_wait_limit);
            rec_closed.push_back(m_wait_closed);
        end

        // close of the connection the cycle after an INSTALL or RETIRE acts
        if (close_valid != (close_at == cycle - 1) || close_valid && close_flow != close_expect)
            fail($sformatf("close %0d of flow %0d, expected %0d of flow %0d", close_valid, close_flow,
                           close_at == cycle - 1, close_expect));

        // limit terms two cycles after the last SET_LIMIT
        if (cycle - limit_set_at > 2 && limit_terms != {m_limit != 64'd0, m_limit == 64'd1, m_limit - 64'd1})
            fail($sformatf("limit terms %h for limit %0d", limit_terms, m_limit));

        // commands and malformed records
        if (cmd_valid && cmd_ready) begin
            cmd_taken_at = cycle;
            if (cmd_op == 3'd1 || cmd_op == 3'd2) begin
                writers = writers + 3'd1;
                close_at = cycle;
                close_expect = cmd_flow;
            end
            if (cmd_op == 3'd3)
                limit_set_at = cycle;
            model_command(cmd_op, cmd_flow, cmd_secret, cmd_limit);
        end
        if (bad_valid && bad_ready) begin
            bad_taken_at = cycle;
            if (!bad_stale && !(close_at == cycle - 1 && close_expect == bad_flow))
                writers = writers + 3'd1;
            model_bad(bad_flow, bad_stale || close_at == cycle - 1 && close_expect == bad_flow);
        end

        // job start, seen inside the sequencer
        if (dut.take_start) begin
            writers = writers + 3'd1;
            model_start(dut.cand_q);
        end

        // job handed to the key schedule
        if (job_valid && job_ready) begin
            if (!m_act_valid || job_flow != m_act_flow || job_kind != m_act_kind)
                fail($sformatf("job for flow %0d kind %0d does not match the started job", job_flow, job_kind));
            if (job_secret != m_secret[job_flow])
                fail("job secret differs from the stored secret");
            // nonblocking, because the sequencer samples job_ready at this edge
            ks_busy <= 1'b1;
            ks_flow = job_flow;
            ks_kind = job_kind;
            ks_secret = job_secret;
            ks_finish_at = cycle + ks_delay_min + $urandom_range(ks_delay_max - ks_delay_min);
        end

        // completion
        if (done_valid && done_ready) begin
            writers = writers + 3'd1;
            model_done();
            done_valid <= 1'b0;
        end

        // event handshake; a completion set at the same edge wins
        if (evt_valid && evt_ready) begin
            if (evt_kind ? !m_installed[evt_flow] : !m_derived[evt_flow])
                fail($sformatf("event for flow %0d kind %0d without a completion", evt_flow, evt_kind));
            m_events[evt_kind][evt_flow] = m_events[evt_kind][evt_flow] + 1;
            if (!(done_valid && done_ready && m_act_flow == evt_flow && ks_kind == evt_kind)) begin
                if (evt_kind)
                    m_installed[evt_flow] = 1'b0;
                else
                    m_derived[evt_flow] = 1'b0;
            end
        end

        if (drop_valid) begin
            m_drop_count = m_drop_count + 1;
            m_drop_flow = drop_flow;
            m_status[0] = 1'b1;
        end

        if (writers > 3'd1)
            fail("two flag writers in one cycle");

        // write waits, counted while no job holds the command up
        if (cmd_valid && !cmd_ready && !((cmd_op == 3'd1 || cmd_op == 3'd2) && m_job[cmd_flow] == ACTIVE))
            cmd_wait = cmd_wait + 1;
        else
            cmd_wait = 0;
        if (done_valid && !dut.take_done && dut.phase != 3'd3 && dut.phase != 3'd4)
            done_wait = done_wait + 1;
        else
            done_wait = 0;
        if (cmd_wait > worst_cmd_wait)
            worst_cmd_wait = cmd_wait;
        if (done_wait > worst_done_wait)
            worst_done_wait = done_wait;
        if (cmd_wait > 4)
            fail("command waits more than 4 cycles");
        if (done_wait > 4)
            fail("completion waits more than 4 cycles");
    end
end

// flags and errors after every edge
always @(negedge clk) begin
    integer index;
    reg [FW-1:0] expected;
    if (rst_n) begin
        for (index = 0; index < 256; index = index + 1) begin
            expected = {m_installed[index], m_derived[index], m_kind[index], m_job[index],
                        m_pending[index], m_ready[index], m_live[index], m_valid[index]};
            if (dut.flags[FW*index +: FW] != expected)
                fail($sformatf("flow %0d flags %b, expected %b", index, dut.flags[FW*index +: FW], expected));
        end
        if (err_status != m_status)
            fail($sformatf("error status %b, expected %b", err_status, m_status));
        if (err_drop_count != saturate(m_drop_count) || (m_drop_count != 0 && err_drop_flow != m_drop_flow))
            fail($sformatf("drop count %0d flow %0d, expected %0d flow %0d", err_drop_count, err_drop_flow, m_drop_count, m_drop_flow));
        if (err_mal_count != saturate(m_mal_count) || (m_mal_count != 0 && err_mal_flow != m_mal_flow))
            fail("malformed count");
    end
end

// key schedule finishes
task automatic ks_finish();
    reg [255:0] secret;
    begin
        secret = ks_kind ? ks_secret : mix(ks_secret, 8'd1);
        done_valid = 1'b1;
        done_flow = ks_flow;
        done_kind = ks_kind;
        done_secret = secret;
        done_key = mix(secret, 8'd2);
        done_h = mix(secret, 8'd3);
        done_iv = mix(secret, 8'd4);
        ks_busy = 1'b0;
    end
endtask

always @(negedge clk) begin
    if (rst_n && ks_busy && !done_valid && (ks_release_at >= 0 ? cycle >= ks_release_at : cycle >= ks_finish_at))
        ks_finish();
end

// drivers

reg [255:0] next_secret = 256'h1;

task automatic tick(input integer count = 1);
    repeat (count) @(negedge clk);
endtask

task automatic record_start(input [7:0] flow, input update);
    begin
        ctx_req_valid = 1'b1;
        ctx_req_flow = flow;
        ctx_req_update = update;
        @(posedge clk);
        while (!ctx_req_ready)
            @(posedge clk);
        @(negedge clk);
        ctx_req_valid = 1'b0;
    end
endtask

task automatic command(input [2:0] op, input [7:0] flow, input [63:0] limit = 64'd0);
    begin
        cmd_valid = 1'b1;
        cmd_op = op;
        cmd_flow = flow;
        cmd_limit = limit;
        if (op == 3'd1) begin
            next_secret = mix(next_secret, 8'd9) + 256'd1;
            cmd_secret = next_secret;
        end
        @(posedge clk);
        while (!cmd_ready)
            @(posedge clk);
        @(negedge clk);
        cmd_valid = 1'b0;
        // records from here on take the new limit terms
        if (op == 3'd3)
            tick(2);
    end
endtask

task automatic malformed(input [7:0] flow);
    begin
        bad_valid = 1'b1;
        bad_flow = flow;
        @(posedge clk);
        while (!bad_ready)
            @(posedge clk);
        @(negedge clk);
        bad_valid = 1'b0;
    end
endtask

function automatic bit busy();
    integer index;
    begin
        busy = m_act_valid || ks_busy || done_valid || rec_accept.size() != 0 || rsp_cycle.size() != 0 || m_wait;
        for (index = 0; index < 256; index = index + 1)
            if (m_job[index] != NONE)
                busy = 1'b1;
    end
endfunction

task automatic settle();
    integer limit;
    begin
        limit = 0;
        tick();
        while (busy()) begin
            tick();
            limit = limit + 1;
            if (limit > 20000)
                fail("jobs never drain");
        end
        tick(4);
    end
endtask

task automatic install(input [7:0] flow);
    begin
        command(3'd1, flow);
        settle();
        if (!m_valid[flow] || !m_ready[flow] || m_pending[flow] != 2'd1)
            fail($sformatf("flow %0d not ready after its install", flow));
    end
endtask

task automatic expect_flow(input [7:0] flow, input valid, input ready, input [1:0] pending, input [63:0] seq);
    begin
        if (m_valid[flow] != valid || m_ready[flow] != ready || m_pending[flow] != pending ||
            valid && m_seq[flow] != seq)
            fail($sformatf("flow %0d is valid %0d ready %0d pending %0d sequence %0d, expected %0d %0d %0d %0d",
                           flow, m_valid[flow], m_ready[flow], m_pending[flow], m_seq[flow], valid, ready, pending, seq));
    end
endtask

task automatic begin_test(input string name);
    begin
        test_name = name;
        $display("test %s at cycle %0d", name, cycle);
        ks_release_at = -1;
        evt_follow_done = 1'b0;
        evt_take = 1'b1;
        settle();
    end
endtask

task automatic core_reset();
    begin
        rst_n = 1'b0;
        ctx_req_valid = 1'b0;
        cmd_valid = 1'b0;
        bad_valid = 1'b0;
        drop_valid = 1'b0;
        tick(4);
        rst_n = 1'b1;
        tick(2);
    end
endtask

// tests

task automatic test_install_and_records();
    integer index;
    begin
        begin_test("install_and_records");
        install(8'd5);
        record_start(8'd5, 1'b0);
        tick(3);
        expect_flow(8'd5, 1'b1, 1'b0, 2'd0, 64'd1);
        settle();
        expect_flow(8'd5, 1'b1, 1'b1, 2'd0, 64'd1);
        for (index = 0; index < 5; index = index + 1)
            record_start(8'd5, 1'b0);
        settle();
        expect_flow(8'd5, 1'b1, 1'b1, 2'd0, 64'd6);
        record_start(8'd6, 1'b0);
        settle();
        if (m_drop_count != 1)
            fail("record on a flow that is not valid is not dropped");
    end
endtask

// a request switches at the very next record of the flow
task automatic test_request_then_next_record_switches();
    reg live_before;
    begin
        begin_test("request_then_next_record_switches");
        install(8'd7);
        record_start(8'd7, 1'b0);
        settle();
        live_before = m_live[7];
        ctx_req_valid = 1'b1;
        ctx_req_flow = 8'd7;
        ctx_req_update = 1'b1;
        @(posedge clk);
        while (!ctx_req_ready)
            @(posedge clk);
        @(negedge clk);
        ctx_req_update = 1'b0;
        @(posedge clk);
        while (!ctx_req_ready)
            @(posedge clk);
        @(negedge clk);
        ctx_req_valid = 1'b0;
        tick(4);
        if (m_live[7] == live_before || m_seq[7] != 64'd1 || m_switches[7] != 2)
            fail("the record after a KeyUpdate record does not switch");
        settle();
    end
endtask

// install while next keys are ready, with a request during the install
task automatic test_install_while_ready_with_request();
    reg [127:0] old_key;
    begin
        begin_test("install_while_ready_with_request");
        install(8'd9);
        record_start(8'd9, 1'b0);
        settle();
        record_start(8'd9, 1'b0);
        tick(3);
        expect_flow(8'd9, 1'b1, 1'b1, 2'd0, 64'd2);
        ks_release_at = cycle + 1000;
        command(3'd1, 8'd9);
        record_start(8'd9, 1'b1);
        record_start(8'd9, 1'b1);
        tick(5);
        expect_flow(8'd9, 1'b0, 1'b0, 2'd0, 64'd0);
        ks_release_at = cycle;
        settle();
        expect_flow(8'd9, 1'b1, 1'b1, 2'd1, 64'd2);
        if (m_job[9] != NONE)
            fail("a derivation is queued after an install");
        record_start(8'd9, 1'b0);
        tick(4);
        if (m_seq[9] != 64'd1)
            fail("first record after the install does not start at sequence 0");
        settle();
    end
endtask

// murphi counterexample: install twice before the first record
task automatic test_install_twice_before_first_record();
    integer drops;
    begin
        begin_test("install_twice_before_first_record");
        core_reset();
        install(8'd12);
        ks_release_at = cycle + 200;
        command(3'd1, 8'd12);
        drops = m_drop_count;
        record_start(8'd12, 1'b0);
        tick(4);
        if (m_drop_count != drops + 1)
            fail("record during the second install is not dropped");
        ks_release_at = cycle;
        settle();
        record_start(8'd12, 1'b0);
        settle();
        expect_flow(8'd12, 1'b1, 1'b1, 2'd0, 64'd1);
    end
endtask

// install while a switch is due, with records back to back until the
// install completes. Half of them carry tuser requests and all reach the limit.
task automatic test_install_with_switch_due();
    integer during;
    integer drops;
    integer requests;
    integer switches;
    reg live_before;
    reg after;
    begin
        begin_test("install_with_switch_due");
        install(8'd110);
        ks_release_at = cycle + 60;
        record_start(8'd110, 1'b0);
        record_start(8'd110, 1'b1);
        tick(3);
        expect_flow(8'd110, 1'b1, 1'b0, 2'd1, 64'd2);
        settle();
        expect_flow(8'd110, 1'b1, 1'b1, 2'd1, 64'd2);
        command(3'd3, 8'd0, 64'd3);

        drops = m_drop_count;
        requests = m_requests[110];
        switches = m_switches[110];
        live_before = m_live[110];
        during = 0;
        after = 1'b0;
        ks_release_at = cycle + 150;
        command(3'd1, 8'd110);
        expect_flow(8'd110, 1'b0, 1'b0, 2'd0, 64'd0);
        while (!after) begin
            record_start(8'd110, during % 2 == 0);
            if (m_job[110] != NONE)
                during = during + 1;
            else
                after = 1'b1;
        end
        if (during < 30)
            fail($sformatf("only %0d records met the install", during));
        if (m_drop_count - drops != during)
            fail($sformatf("%0d of %0d records during the install were dropped", m_drop_count - drops, during));
        if (m_requests[110] != requests)
            fail("a request during the install was counted");
        tick(4);
        if (m_switches[110] != switches + 1 || m_seq[110] != 64'd1 || m_live[110] == live_before)
            fail("the first record after the install did not switch to the installed keys at sequence 0");
        command(3'd3, 8'd0, 64'd0);
        settle();
    end
endtask

// three requests during one derivation give three generations
task automatic test_requests_wait_for_each_generation();
    integer switches;
    begin
        begin_test("requests_wait_for_each_generation");
        install(8'd20);
        record_start(8'd20, 1'b0);
        settle();
        switches = m_switches[20];
        holds = 0;
        ks_delay_min = 60;
        ks_delay_max = 80;
        // the second request switches at once, and each later one waits for the derivation that the one
        // before started
        record_start(8'd20, 1'b1);
        record_start(8'd20, 1'b1);
        record_start(8'd20, 1'b1);
        record_start(8'd20, 1'b1);
        record_start(8'd20, 1'b1);
        settle();
        if (m_pending[20] != 1'b1)
            fail("a request after a request leaves more than one pending");
        if (m_switches[20] != switches + 4 || holds < 3)
            fail($sformatf("%0d switches and %0d waits for five requests", m_switches[20] - switches, holds));
        record_start(8'd20, 1'b0);
        ks_delay_min = 2;
        ks_delay_max = 30;
        settle();
        if (m_switches[20] != switches + 5 || m_pending[20] != 2'd0)
            fail("requests and switches do not match");
    end
endtask

// sequence limit, and the limit lowered below a flow's sequence
task automatic test_limit();
    integer switches;
    begin
        begin_test("limit_rule");
        install(8'd33);
        command(3'd3, 8'd0, 64'd4);
        record_start(8'd33, 1'b0);
        settle();
        switches = m_switches[33];
        record_start(8'd33, 1'b0);
        record_start(8'd33, 1'b0);
        record_start(8'd33, 1'b0);
        tick(4);
        expect_flow(8'd33, 1'b1, 1'b1, 2'd1, 64'd4);
        record_start(8'd33, 1'b0);
        tick(4);
        if (m_switches[33] != switches + 1 || m_seq[33] != 64'd1)
            fail("the record after the limit does not switch");
        settle();

        test_name = "limit_lowered_below_sequence";
        command(3'd3, 8'd0, 64'd0);
        record_start(8'd33, 1'b0);
        record_start(8'd33, 1'b0);
        record_start(8'd33, 1'b0);
        command(3'd3, 8'd0, 64'd2);
        record_start(8'd33, 1'b0);
        tick(4);
        if (m_pending[33] != 2'd1)
            fail("a lowered limit does not fire at the next record");
        record_start(8'd33, 1'b0);
        tick(4);
        if (m_pending[33] != 2'd0 || m_seq[33] != 64'd1)
            fail("a lowered limit fires more than once");
        command(3'd3, 8'd0, 64'd0);
        settle();

        // a record taken before SET_LIMIT keeps the old limit while it waits for its generation
        test_name = "limit_taken_with_record";
        install(8'd34);
        record_start(8'd34, 1'b0);
        ks_delay_min = 60;
        ks_delay_max = 80;
        record_start(8'd34, 1'b1);
        record_start(8'd34, 1'b0);
        tick(2);
        if (!m_wait)
            fail("the record after a request does not wait for its generation");
        command(3'd3, 8'd0, 64'd1);
        settle();
        if (m_pending[34] != 2'd0 || m_switches[34] != 2)
            fail($sformatf("after the waiting record: pending %0d, %0d switches", m_pending[34], m_switches[34]));
        ks_delay_min = 2;
        ks_delay_max = 30;
        command(3'd3, 8'd0, 64'd0);
        settle();
    end
endtask

// a malformed record's retire spares an INSTALL of its flow that acted after the record started
task automatic test_malformed_after_install();
    begin
        begin_test("malformed_marked_by_the_framer");
        install(8'd50);
        record_start(8'd50, 1'b0);
        settle();
        bad_stale = 1'b1;
        malformed(8'd50);
        bad_stale = 1'b0;
        tick(4);
        if (!m_valid[50] || m_mal_count == 0)
            fail("a marked malformed record retired its flow or was not counted");

        // the retire waits behind the derivation with the INSTALL, and comes the cycle after it
        test_name = "malformed_after_install_of_its_flow";
        install(8'd51);
        record_start(8'd51, 1'b0);
        ks_delay_min = 60;
        ks_delay_max = 80;
        tick(4);
        fork
            command(3'd1, 8'd51);
            begin
                tick(1);
                malformed(8'd51);
            end
        join
        if (bad_taken_at != cmd_taken_at + 1)
            fail($sformatf("retire taken at %0d, INSTALL at %0d", bad_taken_at, cmd_taken_at));
        ks_delay_min = 2;
        ks_delay_max = 30;
        settle();
        if (!m_valid[51] || !m_ready[51] || m_pending[51] != 2'd1)
            fail("the malformed record's retire undid the INSTALL");
    end
endtask

// completions never hold up a job
task automatic test_events_never_hold_jobs();
    integer flow;
    integer started;
    begin
        begin_test("events_never_hold_jobs");
        evt_take = 1'b0;
        for (flow = 40; flow < 48; flow = flow + 1)
            command(3'd1, flow[7:0]);
        started = cycle;
        settle();
        for (flow = 40; flow < 48; flow = flow + 1)
            record_start(flow[7:0], 1'b0);
        settle();
        if (cycle - started > 2000)
            fail("jobs waited for the event path");
        for (flow = 40; flow < 48; flow = flow + 1)
            if (!m_installed[flow] || !m_derived[flow])
                fail($sformatf("flow %0d lost a completion", flow));
        evt_take = 1'b1;
        tick(200);
        for (flow = 40; flow < 48; flow = flow + 1)
            if (m_installed[flow] || m_derived[flow])
                fail($sformatf("flow %0d completion not delivered", flow));
    end
endtask

// murphi finding: event clear meeting a completion of the same bit
task automatic test_event_clear_meets_completion();
    integer events_before;
    begin
        begin_test("event_clear_meets_completion");
        install(8'd50);
        evt_take = 1'b0;
        record_start(8'd50, 1'b0);
        settle();
        tick(4);
        if (!evt_valid || evt_flow != 8'd50 || evt_kind)
            fail("derive event of flow 50 is not offered");
        events_before = m_events[0][50];
        record_start(8'd50, 1'b1);
        record_start(8'd50, 1'b0);
        ks_release_at = cycle + 10;
        evt_follow_done = 1'b1;
        while (!(done_valid && done_ready))
            tick();
        tick();
        evt_follow_done = 1'b0;
        if (m_events[0][50] != events_before + 1 || !m_derived[50])
            fail("completion lost to the event clear");
        evt_take = 1'b1;
        tick(20);
        if (m_events[0][50] != events_before + 2)
            fail("second derive event not delivered");
        ks_release_at = -1;
    end
endtask

// a command and a completion meeting a record start of one flow, in each
// cycle of its read-modify-write
task automatic test_command_and_completion_during_record();
    integer offset;
    integer op_index;
    integer step;
    reg [2:0] op;
    begin
        for (op_index = 0; op_index < 3; op_index = op_index + 1) begin
            for (offset = 0; offset < 4; offset = offset + 1) begin
                begin_test($sformatf("command_and_completion_during_record op %0d offset %0d", op_index, offset));
                op = op_index == 0 ? 3'd1 : op_index == 1 ? 3'd2 : 3'd3;
                if (!m_valid[60])
                    install(8'd60);
                ks_release_at = cycle + 100000;
                record_start(8'd60, 1'b0);
                while (!ks_busy)
                    tick();
                tick(2);
                ctx_req_valid = 1'b1;
                ctx_req_flow = 8'd60;
                ctx_req_update = 1'b1;
                for (step = 0; step < 4; step = step + 1) begin
                    if (step == offset) begin
                        cmd_valid = 1'b1;
                        cmd_op = op;
                        cmd_flow = 8'd60;
                        cmd_limit = 64'd3;
                        next_secret = mix(next_secret, 8'd9) + 256'd1;
                        cmd_secret = next_secret;
                        ks_finish();
                    end
                    @(posedge clk);
                    if (step == 0 && !ctx_req_ready)
                        fail("record start not taken by an idle sequencer");
                    @(negedge clk);
                    ctx_req_valid = 1'b0;
                    if (cmd_taken_at == cycle)
                        cmd_valid = 1'b0;
                end
                while (cmd_valid) begin
                    tick();
                    if (cmd_taken_at == cycle)
                        cmd_valid = 1'b0;
                end
                ks_release_at = -1;
                settle();
                command(3'd3, 8'd0, 64'd0);
            end
        end
    end
endtask

// murphi finding: a command that arrives as the job of its flow starts
task automatic test_command_after_job_start();
    integer offset;
    begin
        for (offset = 0; offset < 6; offset = offset + 1) begin
            begin_test($sformatf("command_after_job_start offset %0d", offset));
            install(8'd70);
            record_start(8'd70, 1'b0);
            tick(offset);
            cmd_valid = 1'b1;
            cmd_op = 3'd2;
            cmd_flow = 8'd70;
            @(posedge clk);
            while (!cmd_ready)
                @(posedge clk);
            @(negedge clk);
            cmd_valid = 1'b0;
            settle();
        end
    end
endtask

// murphi finding: malformed-record retires do not keep a job out
task automatic test_bad_records_during_job_start();
    integer started;
    begin
        begin_test("bad_records_during_job_start");
        install(8'd80);
        record_start(8'd80, 1'b0);
        started = cycle;
        bad_valid = 1'b1;
        bad_flow = 8'd81;
        while (m_job[80] != ACTIVE) begin
            tick();
            if (cycle - started > 40)
                fail("job start held out by malformed-record retires");
        end
        while (bad_taken_at != cycle)
            tick();
        bad_valid = 1'b0;
        settle();
    end
endtask

// drop pulses meeting a dropped record, and clearing the errors
task automatic test_errors();
    begin
        begin_test("errors");
        ctx_req_valid = 1'b1;
        ctx_req_flow = 8'd90;
        ctx_req_update = 1'b1;
        @(posedge clk);
        @(negedge clk);
        ctx_req_valid = 1'b0;
        tick(1);
        drop_valid = 1'b1;
        drop_flow = 8'd91;
        tick(1);
        drop_valid = 1'b0;
        tick(4);
        if (m_job[90] != NONE || m_pending[90] != 2'd0)
            fail("a request on a flow that is not valid changed its flags");
        malformed(8'd92);
        command(3'd4, 8'd0);
        tick(2);
        if (err_status != 3'd0 || err_drop_count != 16'd0)
            fail("errors not cleared");
    end
endtask

// a core reset reaches the gated flag banks
task automatic test_reset_clears_banks();
    integer flow;
    begin
        begin_test("reset_clears_banks");
        for (flow = 0; flow < 256; flow = flow + 37)
            command(3'd1, flow[7:0]);
        settle();
        core_reset();
        if (dut.flags != {256*FW{1'b0}})
            fail("flag banks not cleared by the reset");
        if (ctx_rsp_valid || job_valid || evt_valid || err_status != 3'd0)
            fail("outputs not idle after the reset");
    end
endtask

// a retired flow stays retired
task automatic expect_retired(input [7:0] flow);
    reg [FW-1:0] word;
    integer drops;
    integer switches;
    integer derives;
    begin
        word = dut.flags[FW*flow +: FW];
        if (word[0] || word[2] || word[3] || word[5:4] != 2'd0)
            fail($sformatf("flow %0d flags %b after a malformed record", flow, word));
        expect_flow(flow, 1'b0, 1'b0, 2'd0, 64'd0);
        if (m_job[flow] != NONE)
            fail($sformatf("flow %0d keeps a job after a malformed record", flow));

        drops = m_drop_count;
        switches = m_switches[flow];
        derives = m_completions[0][flow];
        command(3'd3, 8'd0, 64'd1);
        record_start(flow, 1'b0);
        record_start(flow, 1'b1);
        record_start(flow, 1'b0);
        command(3'd3, 8'd0, 64'd0);
        record_start(flow, 1'b1);
        record_start(flow, 1'b0);
        settle();
        if (m_drop_count - drops != 5)
            fail($sformatf("%0d of 5 records of a retired flow were dropped", m_drop_count - drops));
        if (m_switches[flow] != switches || m_completions[0][flow] != derives)
            fail("a retired flow switched or derived");
        expect_flow(flow, 1'b0, 1'b0, 2'd0, 64'd0);
    end
endtask

// a malformed record retires a flow with a request pending, first with the
// next keys ready, then with the derivation queued behind another flow's job,
// then with the derivation running, which sets next_ready before the retire
task automatic test_malformed_retire_with_request();
    integer derives;
    begin
        begin_test("malformed_retire_with_request");
        install(8'd100);
        record_start(8'd100, 1'b0);
        settle();
        record_start(8'd100, 1'b1);
        tick(3);
        expect_flow(8'd100, 1'b1, 1'b1, 2'd1, 64'd2);
        if (m_job[100] != NONE)
            fail("flow 100 has a job before its malformed record");
        malformed(8'd100);
        expect_retired(8'd100);

        test_name = "malformed_retire_with_request queued";
        install(8'd101);
        install(8'd102);
        ks_release_at = cycle + 100000;
        record_start(8'd102, 1'b0);
        while (!ks_busy)
            tick();
        record_start(8'd101, 1'b0);
        record_start(8'd101, 1'b1);
        tick(3);
        expect_flow(8'd101, 1'b1, 1'b0, 2'd1, 64'd2);
        if (m_job[101] != QUEUED)
            fail("flow 101 has no queued derivation before its malformed record");
        malformed(8'd101);
        expect_flow(8'd101, 1'b0, 1'b0, 2'd0, 64'd0);
        ks_release_at = cycle;
        expect_retired(8'd101);

        test_name = "malformed_retire_with_request active";
        ks_release_at = cycle + 100000;
        record_start(8'd102, 1'b1);
        record_start(8'd102, 1'b0);
        while (!ks_busy)
            tick();
        record_start(8'd102, 1'b1);
        tick(3);
        expect_flow(8'd102, 1'b1, 1'b0, 2'd1, 64'd2);
        if (m_job[102] != ACTIVE)
            fail("flow 102 has no running derivation before its malformed record");
        derives = m_completions[0][102];
        ks_release_at = cycle + 20;
        malformed(8'd102);
        if (m_completions[0][102] != derives + 1)
            fail("the malformed retire did not wait for the running derivation");
        expect_retired(8'd102);
    end
endtask

// a record that the framer closed is dropped on a valid flow, changes nothing and never waits
task automatic test_closed_record();
    integer drops;
    integer wait_start;
    begin
        begin_test("closed_record");
        install(8'd60);
        record_start(8'd60, 1'b0);
        settle();
        drops = m_drop_count;
        ctx_req_stale = 1'b1;
        record_start(8'd60, 1'b1);
        ctx_req_stale = 1'b0;
        settle();
        if (m_drop_count != drops + 1 || err_drop_flow != 8'd60 || closed_drops != 1)
            fail("a closed record on a valid flow is not dropped and counted");
        expect_flow(8'd60, 1'b1, 1'b1, 1'b0, 64'd1);
        record_start(8'd60, 1'b0);
        settle();
        expect_flow(8'd60, 1'b1, 1'b1, 1'b0, 64'd2);

        // a closed record that would wait for the next generation
        ks_release_at = cycle + 400;
        record_start(8'd60, 1'b1);
        record_start(8'd60, 1'b0);
        record_start(8'd60, 1'b1);
        tick(4);
        if (m_pending[60] != 1'b1 || m_ready[60])
            fail("no request pending for the closed record to find");
        wait_start = cycle;
        ctx_req_stale = 1'b1;
        record_start(8'd60, 1'b0);
        ctx_req_stale = 1'b0;
        tick(6);
        if (m_wait || closed_drops != 2 || cycle - wait_start > 20)
            fail("a closed record waits for the next generation");
        settle();
        expect_flow(8'd60, 1'b1, 1'b1, 1'b1, 64'd2);
    end
endtask

// random traffic on a few flows across the banks
task automatic test_random(input integer cycles);
    integer step;
    integer pick;
    reg [7:0] flows [0:5];
    begin
        begin_test("random");
        flows[0] = 8'd0;
        flows[1] = 8'd1;
        flows[2] = 8'd31;
        flows[3] = 8'd32;
        flows[4] = 8'd200;
        flows[5] = 8'd255;
        for (step = 0; step < cycles; step = step + 1) begin
            pick = $urandom_range(99);
            if (!ctx_req_valid && pick < 40) begin
                ctx_req_valid = 1'b1;
                ctx_req_flow = flows[$urandom_range(5)];
                ctx_req_update = $urandom_range(9) == 0;
                ctx_req_stale = $urandom_range(19) == 0;
            end
            if (!cmd_valid && $urandom_range(99) < 3) begin
                cmd_valid = 1'b1;
                cmd_op = $urandom_range(9) < 6 ? 3'd1 : $urandom_range(1) ? 3'd2 : 3'd3;
                cmd_flow = flows[$urandom_range(5)];
                cmd_limit = $urandom_range(3) == 0 ? 64'd0 : 64'($urandom_range(12));
                next_secret = mix(next_secret, 8'd9) + 256'd1;
                cmd_secret = next_secret;
            end
            if (!bad_valid && $urandom_range(199) == 0) begin
                bad_valid = 1'b1;
                bad_flow = flows[$urandom_range(5)];
            end
            drop_valid = $urandom_range(49) == 0;
            drop_flow = flows[$urandom_range(5)];
            evt_take = $urandom_range(3) != 0;
            @(posedge clk);
            @(negedge clk);
            if (ctx_req_valid && rec_accept.size() != 0 && rec_accept[rec_accept.size()-1] == cycle)
                ctx_req_valid = 1'b0;
            if (cmd_taken_at == cycle)
                cmd_valid = 1'b0;
            if (bad_taken_at == cycle)
                bad_valid = 1'b0;
        end
        ctx_req_valid = 1'b0;
        ctx_req_stale = 1'b0;
        drop_valid = 1'b0;
        while (cmd_valid || bad_valid) begin
            tick();
            if (cmd_taken_at == cycle)
                cmd_valid = 1'b0;
            if (bad_taken_at == cycle)
                bad_valid = 1'b0;
        end
        settle();
    end
endtask

initial begin
    integer flow;
    integer kind;
    integer completions;
    integer events;
    integer switches;
    integer requests;
    completions = 0;
    events = 0;
    switches = 0;
    requests = 0;
    rst_n = 1'b0;
    ctx_req_valid = 1'b0;
    ctx_req_flow = 8'd0;
    ctx_req_update = 1'b0;
    drop_valid = 1'b0;
    drop_flow = 8'd0;
    bad_valid = 1'b0;
    bad_flow = 8'd0;
    done_valid = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = 3'd0;
    cmd_flow = 8'd0;
    cmd_secret = 256'd0;
    cmd_limit = 64'd0;
    evt_take = 1'b1;
    evt_follow_done = 1'b0;
    ks_busy = 1'b0;
    cmd_taken_at = -1;
    bad_taken_at = -1;
    worst_cmd_wait = 0;
    worst_done_wait = 0;
    for (flow = 0; flow < 256; flow = flow + 1) begin
        m_known[0][flow] = 1'b0;
        m_known[1][flow] = 1'b0;
        m_seq[flow] = 64'd0;
        m_switches[flow] = 0;
        m_requests[flow] = 0;
        for (kind = 0; kind < 2; kind = kind + 1) begin
            m_completions[kind][flow] = 0;
            m_events[kind][flow] = 0;
        end
    end
    model_reset();
    tick(4);
    rst_n = 1'b1;
    tick(2);

    test_install_and_records();
    test_request_then_next_record_switches();
    test_install_while_ready_with_request();
    test_install_twice_before_first_record();
    test_install_with_switch_due();
    test_requests_wait_for_each_generation();
    test_limit();
    test_malformed_after_install();
    test_events_never_hold_jobs();
    test_event_clear_meets_completion();
    test_command_and_completion_during_record();
    test_command_after_job_start();
    test_bad_records_during_job_start();
    test_errors();
    test_malformed_retire_with_request();
    test_closed_record();
    test_random(30000);

    test_name = "drain";
    evt_take = 1'b1;
    settle();
    tick(600);
    for (flow = 0; flow < 256; flow = flow + 1) begin
        if (m_derived[flow] || m_installed[flow])
            fail($sformatf("flow %0d completion never delivered", flow));
        for (kind = 0; kind < 2; kind = kind + 1) begin
            completions = completions + m_completions[kind][flow];
            events = events + m_events[kind][flow];
            if (m_completions[kind][flow] != 0 && m_events[kind][flow] == 0)
                fail($sformatf("flow %0d kind %0d has completions but no event", flow, kind));
        end
        switches = switches + m_switches[flow];
        requests = requests + m_requests[flow];
    end

    test_reset_clears_banks();

    $display("records %0d, requests %0d, switches %0d, completions %0d, events %0d, nonces %0d",
             records, requests, switches, completions, events, used_nonce.num());
    $display("worst waits: command %0d, completion %0d cycles", worst_cmd_wait, worst_done_wait);
    $display("closed records dropped on a valid flow: %0d", closed_drops);
    $display("PASS context_tb: %0d cycles", cycle);
    $finish;
end

endmodule
