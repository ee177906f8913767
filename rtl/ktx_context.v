module ktx_context (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         ctx_req_valid,
    output wire         ctx_req_ready,
    input  wire [7:0]   ctx_req_flow,
    input  wire         ctx_req_update,
    input  wire [65:0]  ctx_req_limit,
    input  wire         ctx_req_stale,
    output reg          ctx_rsp_valid,
    output reg          ctx_rsp_drop,
    output reg          ctx_rsp_gen,
    output wire [127:0] ctx_rsp_key,
    output wire [127:0] ctx_rsp_h,
    output wire [95:0]  ctx_rsp_nonce,

    input  wire         drop_valid,
    input  wire [7:0]   drop_flow,
    input  wire         bad_valid,
    output wire         bad_ready,
    input  wire [7:0]   bad_flow,
    input  wire         bad_stale,
    output reg          close_valid,
    output reg  [7:0]   close_flow,
    output wire [65:0]  limit_terms,

    output reg          job_valid,
    input  wire         job_ready,
    output wire [7:0]   job_flow,
    output wire         job_kind,
    output wire [255:0] job_secret,
    input  wire         done_valid,
    output wire         done_ready,
    input  wire [7:0]   done_flow,
    input  wire         done_kind,
    input  wire [255:0] done_secret,
    input  wire [127:0] done_key,
    input  wire [95:0]  done_iv,
    input  wire [127:0] done_h,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [2:0]   cmd_op,
    input  wire [7:0]   cmd_flow,
    input  wire [255:0] cmd_secret,
    input  wire [63:0]  cmd_limit,

    output reg          evt_valid,
    input  wire         evt_ready,
    output reg  [7:0]   evt_flow,
    output reg          evt_kind,

    output reg  [1:0]   err_status,
    output reg  [15:0]  err_drop_count,
    output reg  [7:0]   err_drop_flow,
    output reg  [15:0]  err_mal_count,
    output reg  [7:0]   err_mal_flow
);

localparam CTX_LAT = 3;

localparam CMD_INSTALL = 3'd1;
localparam CMD_RETIRE  = 3'd2;
localparam CMD_LIMIT   = 3'd3;
localparam CMD_CLEAR   = 3'd4;

localparam JOB_NONE   = 2'd0;
localparam JOB_QUEUED = 2'd1;
localparam JOB_ACTIVE = 2'd2;

localparam PHASE_FREE  = 3'd0;
localparam PHASE_REC1  = 3'd1;
localparam PHASE_REC2  = 3'd2;
localparam PHASE_DONE1 = 3'd3;
localparam PHASE_DONE2 = 3'd4;

// flag word
localparam F_VALID   = 0;
localparam F_LIVE    = 1;
localparam F_READY   = 2;
localparam F_PENDING = 3;
localparam F_JOB     = 4;
localparam F_KIND    = 6;
localparam F_DERIVED = 7;
localparam F_INSTALL = 8;
localparam FW        = 9;

// lowest set bit, as a tree: {found, index}
function [8:0] first_set;
    input [255:0] bits;
    reg   [255:0] found;
    reg   [2047:0] index;
    integer level;
    integer node;
    begin
        found = bits;
        index = 2048'd0;
        for (level = 0; level < 8; level = level + 1) begin
            for (node = 0; node < (128 >> level); node = node + 1) begin
                if (found[2*node]) begin
                    index[8*node +: 8] = index[16*node +: 8];
                end else begin
                    index[8*node +: 8] = index[16*node+8 +: 8] | (8'd1 << level);
                end
                found[node] = found[2*node] | found[2*node+1];
            end
        end
        first_set = {found[0], index[7:0]};
    end
endfunction

// round robin: first set bit under the mask, else the first set bit
function [8:0] next_set;
    input [255:0] bits;
    input [255:0] mask;
    reg   [8:0]   above;
    reg   [8:0]   any;
    begin
        above = first_set(bits & mask);
        any = first_set(bits);
        next_set = above[8] ? above : any;
    end
endfunction

// flag write port
wire         flag_we;
wire [7:0]   flag_flow;
wire         we_valid;
wire         we_live;
wire         we_ready;
wire         we_pending;
wire         we_job;
wire         we_kind;
wire         set_derived;
wire         set_install;
wire         d_valid;
wire         d_live;
wire         d_ready;
wire         d_pending;
wire [1:0]   d_job;
wire         d_kind;
wire         event_clear;

// flag banks
wire [256*FW-1:0] flags;

genvar bank;
generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : flag_bank
        wire            bank_clk;
        wire            bank_write;
        wire            bank_clear;
        reg [32*FW-1:0] bank_flags;
        integer         slot;

        assign bank_write = flag_we && flag_flow[7:5] == bank;
        assign bank_clear = event_clear && evt_flow[7:5] == bank;

        // the reset opens the gate, so that the bank is cleared too
        ktx_clock_gate u_gate (
            .clk     (clk),
            .enable  (bank_write || bank_clear || !rst_n),
            .test_en (test_mode),
            .gclk    (bank_clk)
        );

        always @(posedge bank_clk) begin
            if (!rst_n) begin
                bank_flags <= {32*FW{1'b0}};
            end else begin
                for (slot = 0; slot < 32; slot = slot + 1) begin
                    if (bank_write && flag_flow[4:0] == slot) begin
                        if (we_valid)
                            bank_flags[FW*slot+F_VALID] <= d_valid;
                        if (we_live)
                            bank_flags[FW*slot+F_LIVE] <= d_live;
                        if (we_ready)
                            bank_flags[FW*slot+F_READY] <= d_ready;
                        if (we_pending)
                            bank_flags[FW*slot+F_PENDING] <= d_pending;
                        if (we_job)
                            bank_flags[FW*slot+F_JOB +: 2] <= d_job;
                        if (we_kind)
                            bank_flags[FW*slot+F_KIND] <= d_kind;
                    end

                    // a completion set at the edge of its event clear wins
                    if (bank_write && flag_flow[4:0] == slot && set_derived)
                        bank_flags[FW*slot+F_DERIVED] <= 1'b1;
                    else if (bank_clear && evt_flow[4:0] == slot && !evt_kind)
                        bank_flags[FW*slot+F_DERIVED] <= 1'b0;

                    if (bank_write && flag_flow[4:0] == slot && set_install)
                        bank_flags[FW*slot+F_INSTALL] <= 1'b1;
                    else if (bank_clear && evt_flow[4:0] == slot && evt_kind)
                        bank_flags[FW*slot+F_INSTALL] <= 1'b0;
                end
            end
        end

        assign flags[32*FW*bank +: 32*FW] = bank_flags;
    end
endgenerate

wire [255:0] queued;
wire [255:0] active;
wire [255:0] completed;
wire [255:0] installed;

genvar flow_index;
generate
    for (flow_index = 0; flow_index < 256; flow_index = flow_index + 1) begin : flag_view
        assign queued[flow_index] = flags[FW*flow_index+F_JOB +: 2] == JOB_QUEUED;
        assign active[flow_index] = flags[FW*flow_index+F_JOB +: 2] == JOB_ACTIVE;
        assign completed[flow_index] = flags[FW*flow_index+F_DERIVED] || flags[FW*flow_index+F_INSTALL];
        assign installed[flow_index] = flags[FW*flow_index+F_INSTALL];
    end
endgenerate

// macros
wire         key0_en;
wire         key0_we;
wire         key1_en;
wire         key1_we;
wire         hkey0_en;
wire         hkey0_we;
wire         hkey1_en;
wire         hkey1_we;
wire [7:0]   key_addr;
wire         ivseq_en;
wire         ivseq_we;
wire [7:0]   ivseq_addr;
wire [255:0] ivseq_wdata;
wire         secret_en;
wire         secret_we;
wire [7:0]   secret_addr;
wire [255:0] secret_wdata;
wire [127:0] key0_rdata;
wire [127:0] key1_rdata;
wire [127:0] hkey0_rdata;
wire [127:0] hkey1_rdata;
wire [255:0] ivseq_rdata;
wire [255:0] secret_rdata;

ktx_sram_256x128 u_key0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (key0_en),
    .we        (key0_we),
    .addr      (key_addr),
    .wdata     (done_key),
    .rdata     (key0_rdata)
);

ktx_sram_256x128 u_key1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (key1_en),
    .we        (key1_we),
    .addr      (key_addr),
    .wdata     (done_key),
    .rdata     (key1_rdata)
);

ktx_sram_256x128 u_hkey0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (hkey0_en),
    .we        (hkey0_we),
    .addr      (key_addr),
    .wdata     (done_h),
    .rdata     (hkey0_rdata)
);

ktx_sram_256x128 u_hkey1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (hkey1_en),
    .we        (hkey1_we),
    .addr      (key_addr),
    .wdata     (done_h),
    .rdata     (hkey1_rdata)
);

ktx_sram_256x256 u_ivseq (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (ivseq_en),
    .we        (ivseq_we),
    .addr      (ivseq_addr),
    .wdata     (ivseq_wdata),
    .rdata     (ivseq_rdata)
);

ktx_sram_256x256 u_secret (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (secret_en),
    .we        (secret_we),
    .addr      (secret_addr),
    .wdata     (secret_wdata),
    .rdata     (secret_rdata)
);

// sequencer state
reg  [2:0]    phase;
reg  [7:0]    op_flow;
reg  [FW-1:0] flags_q;
reg           update_q;
reg  [65:0]   rec_limit_q;
reg           rec_wait_q;
reg           rec_sleep_q;
reg           rec_closed_q;
reg  [7:0]    wait_flow;
reg           hold_q;
reg           cmd_seen_q;
reg           cmd_active_q;
reg           cmd_install_q;
reg           cmd_retire_q;
reg           cmd_limit_q;
reg           cmd_clear_q;
reg           bad_seen_q;
reg           bad_active_q;
reg           cmd_started_q;
reg           bad_started_q;
reg           guard_q;

// job picker, with the flows after the last start as a mask, and the
// active job
reg  [255:0] after_last;
reg         cand_valid_q;
reg  [7:0]  cand_q;
reg         act_valid;
reg  [1:0]  act_stage;
reg  [7:0]  act_flow;
reg         act_kind;
reg         act_gen;

// sequence limit
reg  [63:0] limit_value;
reg         limit_on;
reg         limit_one;
reg         limit_borrow;
reg  [63:0] limit_last;

// operation select
wire       free;
wire       cmd_needs_idle;
wire       cmd_flow_active;
wire       bad_flow_active;
wire       cmd_ok;
wire       done_ok;
wire       start_ok;
wire       bad_ok;
wire       others_first;
wire       take_record;
wire       take_cmd;
wire       take_done;
wire       take_start;
wire       take_bad;
wire       bad_retire;
wire       rec_retry;
wire       record_request;
wire [7:0] record_flow;
wire       rec_hold;
wire       record_last;
wire       done_last;

assign free = phase == PHASE_FREE;
assign cmd_needs_idle = cmd_install_q || cmd_retire_q;
assign cmd_flow_active = (cmd_op == CMD_INSTALL || cmd_op == CMD_RETIRE) && active[cmd_flow];
assign bad_flow_active = active[bad_flow];

// a command or retire is taken from its second cycle on, and its valid
// stays up until then, so the registered copy stands for it; the
// registered job read is one cycle late after the job start of its flow
assign cmd_ok = cmd_seen_q && !cmd_active_q && !(cmd_needs_idle && cmd_started_q);
assign done_ok = done_valid && act_valid && act_stage == 2'd0 &&
                 phase != PHASE_DONE1 && phase != PHASE_DONE2;
assign start_ok = cand_valid_q && !act_valid && !guard_q;
assign bad_ok = bad_seen_q && !bad_active_q && !bad_started_q;

// a record that found its next generation still being derived keeps its place, and starts again
// once a flag of its flow has been written
assign rec_retry = rec_wait_q && !rec_sleep_q;
assign record_request = rec_wait_q ? rec_retry : ctx_req_valid;
assign record_flow = rec_wait_q ? wait_flow : ctx_req_flow;

assign others_first = hold_q || !record_request;
assign take_record = free && !hold_q && record_request;
assign take_cmd = free && others_first && cmd_ok;
assign take_done = free && others_first && !cmd_ok && done_ok;
assign take_start = free && others_first && !cmd_ok && !done_ok && start_ok;
assign take_bad = free && others_first && !cmd_ok && !done_ok && !start_ok && bad_ok;
assign record_last = phase == PHASE_REC2;
assign done_last = phase == PHASE_DONE2;

assign ctx_req_ready = free && !hold_q && !rec_wait_q;
assign cmd_ready = take_cmd;
assign bad_ready = take_bad;

// a malformed record retires its flow only if no INSTALL or RETIRE of the flow has acted since the
// record started; the framer marks such records, and the close of the cycle before is checked here
assign bad_retire = take_bad && !bad_stale && !(close_valid && close_flow == bad_flow);
assign done_ready = done_last;

always @(posedge clk) begin
    if (!rst_n) begin
        phase <= PHASE_FREE;
    end else begin
        case (phase)
            PHASE_FREE: begin
                if (take_record)
                    phase <= PHASE_REC1;
                else if (take_done)
                    phase <= PHASE_DONE1;
            end
            PHASE_REC1: phase <= PHASE_REC2;
            PHASE_DONE1: phase <= PHASE_DONE2;
            default: phase <= PHASE_FREE;
        endcase
    end
end

always @(posedge clk) begin
    if (take_record) begin
        op_flow <= record_flow;
    end else if (take_start) begin
        op_flow <= cand_q;
    end
    flags_q <= flags[FW*op_flow +: FW];
end

always @(posedge clk) begin
    // the framer marks a record taken before an INSTALL or RETIRE of its flow that acted since, and
    // drops it here. The flow stays not valid for the whole install job after the command, so a
    // record that reaches the sequencer or waits in it over that time is dropped as well
    if (take_record && !rec_wait_q) begin
        update_q <= ctx_req_update;
        rec_limit_q <= ctx_req_limit;
        rec_closed_q <= ctx_req_stale;
    end
    if (record_last)
        wait_flow <= op_flow;
end

always @(posedge clk) begin
    if (!rst_n) begin
        rec_wait_q <= 1'b0;
        rec_sleep_q <= 1'b0;
    end else if (record_last) begin
        rec_wait_q <= rec_hold;
        rec_sleep_q <= rec_hold;
    end else if (flag_we && flag_flow == wait_flow) begin
        rec_sleep_q <= 1'b0;
    end
end

// registered eligibility; records wait while another operation that no
// job holds up waits, so that it goes first. A command is taken only after
// a cycle of cmd_valid, so its decoded op is registered too.
wire [8:0] cand_next;

assign cand_next = next_set(queued, after_last);

always @(posedge clk) begin
    if (!rst_n) begin
        hold_q <= 1'b0;
        cmd_seen_q <= 1'b0;
        cmd_active_q <= 1'b0;
        cmd_install_q <= 1'b0;
        cmd_retire_q <= 1'b0;
        cmd_limit_q <= 1'b0;
        cmd_clear_q <= 1'b0;
        bad_seen_q <= 1'b0;
        bad_active_q <= 1'b0;
        cmd_started_q <= 1'b0;
        bad_started_q <= 1'b0;
        guard_q <= 1'b0;
        cand_valid_q <= 1'b0;
    end else begin
        hold_q <= done_ok && !take_done ||
                  cand_valid_q && !act_valid && !take_start ||
                  cmd_valid && !take_cmd && !cmd_flow_active ||
                  bad_valid && !take_bad && !bad_flow_active;
        cmd_seen_q <= cmd_valid && !take_cmd;
        cmd_active_q <= cmd_flow_active;
        // the op comes across from pclk, so it is taken only while the synchronized request is up
        if (cmd_valid) begin
            cmd_install_q <= cmd_op == CMD_INSTALL;
            cmd_retire_q <= cmd_op == CMD_RETIRE;
            cmd_limit_q <= cmd_op == CMD_LIMIT;
            cmd_clear_q <= cmd_op == CMD_CLEAR;
        end
        bad_seen_q <= bad_valid && !take_bad;
        bad_active_q <= bad_flow_active;
        cmd_started_q <= take_start && cand_q == cmd_flow;
        bad_started_q <= take_start && cand_q == bad_flow;
        // the candidate is one cycle late after a flag write of a queued flow
        guard_q <= take_cmd && cmd_needs_idle && queued[cmd_flow] ||
                   take_bad && queued[bad_flow] ||
                   take_start;
        cand_valid_q <= cand_next[8];
    end
end

always @(posedge clk) begin
    cand_q <= cand_next[7:0];
end

// job start and active job
integer slot_index;

always @(posedge clk) begin
    if (!rst_n) begin
        after_last <= {256{1'b1}};
        act_valid <= 1'b0;
        act_stage <= 2'd0;
        job_valid <= 1'b0;
    end else begin
        if (take_start)
            for (slot_index = 0; slot_index < 256; slot_index = slot_index + 1)
                after_last[slot_index] <= slot_index > cand_q;

        if (take_start)
            act_valid <= 1'b1;
        else if (done_last)
            act_valid <= 1'b0;

        if (take_start)
            act_stage <= 2'd1;
        else if (act_stage == 2'd1)
            act_stage <= 2'd2;
        else
            act_stage <= 2'd0;

        if (act_stage == 2'd2)
            job_valid <= 1'b1;
        else if (job_ready)
            job_valid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (take_start)
        act_flow <= cand_q;
    if (act_stage == 2'd2) begin
        act_kind <= flags_q[F_KIND];
        act_gen <= !flags_q[F_LIVE];
    end
end

assign job_flow = act_flow;
assign job_kind = act_kind;

// the secret read register holds until the next job start
assign job_secret = secret_rdata;

// record decision
wire          rec_valid;
wire          rec_switch;
wire          rec_gen;
wire [63:0]   rec_seq;
wire [63:0]   rec_seq_used;
wire          rec_limit_hit;
wire          rec_request;
wire          rec_queue;

assign rec_valid = flags_q[F_VALID] && !rec_closed_q;
assign rec_hold = rec_valid && flags_q[F_PENDING] && !flags_q[F_READY];
assign rec_switch = rec_valid && flags_q[F_PENDING] && flags_q[F_READY];
assign rec_gen = flags_q[F_LIVE] ^ rec_switch;
assign rec_seq = ivseq_rdata[255:192];
assign rec_seq_used = rec_switch ? 64'd0 : rec_seq;
// the limit in force when the record's first beat was taken
assign rec_limit_hit = rec_limit_q[65] && (rec_switch ? rec_limit_q[64] : rec_seq >= rec_limit_q[63:0]);
assign rec_request = update_q || rec_limit_hit;
assign rec_queue = rec_switch && flags_q[F_JOB +: 2] == JOB_NONE;

// response from the read registers, which hold until the next read
reg rsp_switch;

always @(posedge clk) begin
    if (!rst_n)
        ctx_rsp_valid <= 1'b0;
    else
        ctx_rsp_valid <= record_last && !rec_hold;
end

always @(posedge clk) begin
    if (record_last) begin
        ctx_rsp_drop <= !rec_valid;
        ctx_rsp_gen <= rec_gen;
        rsp_switch <= rec_switch;
    end
end

wire [63:0] rsp_seq;
wire [95:0] rsp_iv;
wire [95:0] rsp_mask;

assign rsp_seq = rsp_switch ? 64'd0 : ivseq_rdata[255:192];
assign rsp_iv = ctx_rsp_gen ? ivseq_rdata[191:96] : ivseq_rdata[95:0];
assign ctx_rsp_key = ctx_rsp_gen ? key1_rdata : key0_rdata;
assign ctx_rsp_h = ctx_rsp_gen ? hkey1_rdata : hkey0_rdata;
assign ctx_rsp_nonce = rsp_iv ^ rsp_mask;

// sequence big endian in nonce bytes 4 to 11
genvar seq_byte;
generate
    for (seq_byte = 0; seq_byte < 8; seq_byte = seq_byte + 1) begin : nonce_byte
        assign rsp_mask[8*(4+seq_byte) +: 8] = rsp_seq[63-8*seq_byte -: 8];
    end
endgenerate

assign rsp_mask[31:0] = 32'd0;

// flag writers, one per cycle
wire cmd_install;
wire cmd_flags;

assign cmd_install = take_cmd && cmd_install_q;
assign cmd_flags = take_cmd && cmd_needs_idle;

// records of the flow taken before an INSTALL or RETIRE acted belong to the closed connection
always @(posedge clk) begin
    if (!rst_n)
        close_valid <= 1'b0;
    else
        close_valid <= cmd_flags;
end

always @(posedge clk) begin
    if (cmd_flags)
        close_flow <= cmd_flow;
end

assign flag_we = record_last && rec_valid && !rec_hold || done_last || cmd_flags || bad_retire || take_start;
assign flag_flow = record_last ? op_flow :
                   done_last ? act_flow :
                   cmd_ok ? cmd_flow :
                   start_ok ? cand_q : bad_flow;

// an install also clears valid, so that no record goes out on the old
// live generation while the new keys are derived
assign we_valid = done_last && act_kind || cmd_flags || bad_retire;
assign d_valid = done_last;
assign we_live = record_last;
assign d_live = rec_gen;
assign we_ready = record_last && rec_switch || done_last || cmd_flags || bad_retire;
assign d_ready = done_last;
assign we_pending = record_last || done_last && act_kind || cmd_flags || bad_retire;
assign d_pending = record_last ? rec_request : done_last;
assign we_job = record_last && rec_queue || done_last || cmd_flags || bad_retire || take_start;
assign d_job = record_last || cmd_install ? JOB_QUEUED :
               take_start ? JOB_ACTIVE : JOB_NONE;
assign we_kind = record_last && rec_queue || cmd_install;
assign d_kind = !record_last;
assign set_derived = done_last && !act_kind;
assign set_install = done_last && act_kind;

// macro ports
assign key_addr = take_record ? record_flow : act_flow;
assign key0_en = take_record || take_done && !act_gen;
assign key1_en = take_record || take_done && act_gen;
assign hkey0_en = key0_en;
assign hkey1_en = key1_en;
assign key0_we = take_done;
assign key1_we = take_done;
assign hkey0_we = take_done;
assign hkey1_we = take_done;

assign ivseq_en = take_record || take_done || record_last && rec_valid && !rec_hold || done_last;
assign ivseq_we = record_last || done_last;
assign ivseq_addr = take_record ? record_flow : record_last ? op_flow : act_flow;
assign ivseq_wdata = record_last ? {rec_seq_used + 64'd1, ivseq_rdata[191:0]} :
                     act_gen ? {ivseq_rdata[255:192], done_iv, ivseq_rdata[95:0]} :
                     {ivseq_rdata[255:96], done_iv};

assign secret_en = take_done || take_start || cmd_install;
assign secret_we = take_done || cmd_install;
assign secret_addr = take_start ? cand_q : take_done ? act_flow : cmd_flow;
assign secret_wdata = take_done ? done_secret : cmd_secret;

// sequence limit; the compare terms settle two cycles after the command, and each record takes
// them with its first beat
always @(posedge clk) begin
    if (!rst_n) begin
        limit_value <= 64'd0;
        limit_on <= 1'b0;
        limit_one <= 1'b0;
        limit_borrow <= 1'b1;
        limit_last <= {64{1'b1}};
    end else begin
        if (take_cmd && cmd_limit_q)
            limit_value <= cmd_limit;
        limit_on <= limit_value != 64'd0;
        limit_one <= limit_value == 64'd1;
        limit_borrow <= limit_value[31:0] == 32'd0;
        limit_last[31:0] <= limit_value[31:0] - 32'd1;
        limit_last[63:32] <= limit_value[63:32] - {31'd0, limit_borrow};
    end
end

// event scanner, lowest flow first; the key schedule posts at most one
// completion a job, far slower than events drain, so no flow waits long
reg        scan_valid_q;
reg  [7:0] scan_q;
reg        evt_gap_q;
wire [8:0] scan_next;

assign scan_next = first_set(completed);
assign event_clear = evt_valid && evt_ready;

always @(posedge clk) begin
    if (!rst_n) begin
        scan_valid_q <= 1'b0;
        evt_gap_q <= 1'b0;
        evt_valid <= 1'b0;
    end else begin
        scan_valid_q <= scan_next[8];
        evt_gap_q <= event_clear;
        if (event_clear) begin
            evt_valid <= 1'b0;
        end else if (!evt_valid && scan_valid_q && !evt_gap_q && completed[scan_q]) begin
            evt_valid <= 1'b1;
        end
    end
end

always @(posedge clk) begin
    scan_q <= scan_next[7:0];
    if (!evt_valid) begin
        evt_flow <= scan_q;
        evt_kind <= installed[scan_q];
    end
end

// errors; a clear in the cycle of a new error keeps the new one
wire        clear_errors;
wire        rec_drop;
wire [1:0]  drop_increment;
wire [16:0] drop_sum;
wire [15:0] drop_next;
wire [15:0] mal_next;

assign clear_errors = take_cmd && cmd_clear_q;
assign rec_drop = record_last && !rec_valid;
assign drop_increment = {1'b0, drop_valid} + {1'b0, rec_drop};
assign drop_sum = {1'b0, err_drop_count} + {15'd0, drop_increment};
assign drop_next = drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
assign mal_next = err_mal_count == 16'hFFFF ? 16'hFFFF : err_mal_count + 16'd1;

always @(posedge clk) begin
    if (!rst_n) begin
        err_status <= 2'd0;
        err_drop_count <= 16'd0;
        err_drop_flow <= 8'd0;
        err_mal_count <= 16'd0;
        err_mal_flow <= 8'd0;
    end else begin
        if (drop_increment != 2'd0) begin
            err_status[0] <= 1'b1;
            err_drop_flow <= drop_valid ? drop_flow : op_flow;
            err_drop_count <= clear_errors ? {14'd0, drop_increment} : drop_next;
        end else if (clear_errors) begin
            err_status[0] <= 1'b0;
            err_drop_flow <= 8'd0;
            err_drop_count <= 16'd0;
        end

        if (take_bad) begin
            err_status[1] <= 1'b1;
            err_mal_flow <= bad_flow;
            err_mal_count <= mal_next;
        end else if (clear_errors) begin
            err_status[1] <= 1'b0;
            err_mal_flow <= 8'd0;
            err_mal_count <= 16'd0;
        end
    end
end

assign limit_terms = {limit_on, limit_one, limit_last};

endmodule
