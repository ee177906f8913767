`ifdef KTX_GRADE_1250
`define KTX_FAST_DEFAULT 1
`else
`define KTX_FAST_DEFAULT 0
`endif

module ktx #(
    parameter LANES = 2,
    // 1 selects the 1.25 GHz grade's timing structures; 0 builds the product grade
    parameter FAST = `KTX_FAST_DEFAULT
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire [31:0]  s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire [9:0]   m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq
);

localparam TAGW = 8;

// resets
wire core_rst_n;
wire apb_rst_n;

ktx_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
);

ktx_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
);

// chains are stitched in the layout
assign scan_out = 16'd0;

// context requests
wire         ctx_req_valid;
wire         ctx_req_ready;
wire [7:0]   ctx_req_flow;
wire         ctx_req_update;
wire [65:0]  ctx_req_limit;
wire         ctx_req_stale;
wire [65:0]  limit_terms;
wire         bad_stale;
wire         close_valid;
wire [7:0]   close_flow;
wire         ctx_rsp_valid;
wire         ctx_rsp_drop;
wire         ctx_rsp_gen;
wire [127:0] ctx_rsp_key;
wire [127:0] ctx_rsp_h;
wire [95:0]  ctx_rsp_nonce;
wire         drop_valid;
wire [7:0]   drop_flow;
wire         bad_valid;
wire         bad_ready;
wire [7:0]   bad_flow;

// key schedule jobs
wire         job_valid;
wire         job_ready;
wire [7:0]   job_flow;
wire         job_kind;
wire [255:0] job_secret;
wire         done_valid;
wire         done_ready;
wire [7:0]   done_flow;
wire         done_kind;
wire [255:0] done_secret;
wire [127:0] done_key;
wire [95:0]  done_iv;
wire [127:0] done_h;
wire         keysched_busy;
wire         ks_aes_req_valid;
wire         ks_aes_req_ready;
wire [127:0] ks_aes_req_key;
wire         ks_aes_rsp_valid;
wire [127:0] ks_aes_rsp_block;

// host commands and events
wire         cmd_valid;
wire         cmd_ready;
wire [2:0]   cmd_op;
wire [7:0]   cmd_flow;
wire [255:0] cmd_secret;
wire [63:0]  cmd_limit;
wire         evt_valid;
wire         evt_ready;
wire [7:0]   evt_flow;
wire         evt_kind;

// error state
wire [1:0]   err_status;
wire [15:0]  err_drop_count;
wire [7:0]   err_drop_flow;
wire [15:0]  err_mal_count;
wire [7:0]   err_mal_flow;

// lanes
wire [LANES-1:0]      lane_in_valid;
wire [LANES-1:0]      lane_in_ready;
wire [127:0]          lane_in_key;
wire [127:0]          lane_in_block;
wire [TAGW-1:0]       lane_in_tag;
wire [LANES-1:0]      lane_out_valid;
wire [LANES*128-1:0]  lane_out_block;
wire [LANES*TAGW-1:0] lane_out_tag;
wire [LANES-1:0]      lane_busy;

// ghash
wire         ghash_start;
wire [127:0] ghash_h;
wire         ghash_in_valid;
wire         ghash_in_ready;
wire [127:0] ghash_in_block;
wire         ghash_in_last;
wire         ghash_out_valid;
wire [127:0] ghash_out_hash;
wire         ghash_busy;

// gated clocks
wire             keysched_clk;
wire             ghash_clk;
wire [LANES-1:0] lane_clk;

ktx_regs #(
    .LANES (LANES)
) u_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (test_mode),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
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

ktx_context u_context (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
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

// key schedule
ktx_clock_gate u_keysched_gate (
    .clk     (clk),
    .enable  (keysched_busy || job_valid || !core_rst_n),
    .test_en (test_mode),
    .gclk    (keysched_clk)
);

ktx_keysched u_keysched (
    .clk           (keysched_clk),
    .rst_n         (core_rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_flow      (job_flow),
    .job_kind      (job_kind),
    .job_secret    (job_secret),
    .aes_req_valid (ks_aes_req_valid),
    .aes_req_ready (ks_aes_req_ready),
    .aes_req_key   (ks_aes_req_key),
    .aes_rsp_valid (ks_aes_rsp_valid),
    .aes_rsp_block (ks_aes_rsp_block),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_flow     (done_flow),
    .done_kind     (done_kind),
    .done_secret   (done_secret),
    .done_key      (done_key),
    .done_iv       (done_iv),
    .done_h        (done_h),
    .busy          (keysched_busy)
);

// stream handshakes
// the port flops clear only at the next clock edge, so the asynchronously asserted reset closes both at once
wire framer_tready;
wire framer_tvalid;

assign s_axis_tready = framer_tready & core_rst_n;
assign m_axis_tvalid = framer_tvalid & core_rst_n;

ktx_framer #(
    .LANES (LANES),
    .TAGW  (TAGW),
    .READY_SLICE (FAST)
) u_framer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (framer_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (framer_tvalid),
    .m_axis_tready    (m_axis_tready),
    .ctx_req_valid    (ctx_req_valid),
    .ctx_req_ready    (ctx_req_ready),
    .ctx_req_flow     (ctx_req_flow),
    .ctx_req_update   (ctx_req_update),
    .ctx_req_limit    (ctx_req_limit),
    .ctx_req_stale    (ctx_req_stale),
    .limit_terms      (limit_terms),
    .ctx_rsp_valid    (ctx_rsp_valid),
    .ctx_rsp_drop     (ctx_rsp_drop),
    .ctx_rsp_gen      (ctx_rsp_gen),
    .ctx_rsp_key      (ctx_rsp_key),
    .ctx_rsp_h        (ctx_rsp_h),
    .ctx_rsp_nonce    (ctx_rsp_nonce),
    .drop_valid       (drop_valid),
    .drop_flow        (drop_flow),
    .bad_valid        (bad_valid),
    .bad_ready        (bad_ready),
    .bad_flow         (bad_flow),
    .bad_stale        (bad_stale),
    .close_valid      (close_valid),
    .close_flow       (close_flow),
    .lane_in_valid    (lane_in_valid),
    .lane_in_ready    (lane_in_ready),
    .lane_in_key      (lane_in_key),
    .lane_in_block    (lane_in_block),
    .lane_in_tag      (lane_in_tag),
    .lane_out_valid   (lane_out_valid),
    .lane_out_block   (lane_out_block),
    .lane_out_tag     (lane_out_tag),
    .ghash_start      (ghash_start),
    .ghash_h          (ghash_h),
    .ghash_in_valid   (ghash_in_valid),
    .ghash_in_ready   (ghash_in_ready),
    .ghash_in_block   (ghash_in_block),
    .ghash_in_last    (ghash_in_last),
    .ghash_out_valid  (ghash_out_valid),
    .ghash_out_hash   (ghash_out_hash),
    .ks_aes_req_valid (ks_aes_req_valid),
    .ks_aes_req_ready (ks_aes_req_ready),
    .ks_aes_req_key   (ks_aes_req_key),
    .ks_aes_rsp_valid (ks_aes_rsp_valid),
    .ks_aes_rsp_block (ks_aes_rsp_block)
);

// aes lanes
genvar index;

generate
    for (index = 0; index < LANES; index = index + 1) begin : lane
        ktx_clock_gate u_gate (
            .clk     (clk),
            .enable  (lane_busy[index] || lane_in_valid[index] || !core_rst_n),
            .test_en (test_mode),
            .gclk    (lane_clk[index])
        );

        ktx_aes_lane #(
            .TAGW (TAGW)
        ) u_aes (
            .clk       (lane_clk[index]),
            .rst_n     (core_rst_n),
            .in_valid  (lane_in_valid[index]),
            .in_ready  (lane_in_ready[index]),
            .in_key    (lane_in_key),
            .in_block  (lane_in_block),
            .in_tag    (lane_in_tag),
            .out_valid (lane_out_valid[index]),
            .out_block (lane_out_block[128*index +: 128]),
            .out_tag   (lane_out_tag[TAGW*index +: TAGW]),
            .busy      (lane_busy[index])
        );
    end
endgenerate

// ghash
ktx_clock_gate u_ghash_gate (
    .clk     (clk),
    .enable  (ghash_busy || ghash_start || ghash_in_valid || !core_rst_n),
    .test_en (test_mode),
    .gclk    (ghash_clk)
);

ktx_ghash u_ghash (
    .clk       (ghash_clk),
    .rst_n     (core_rst_n),
    .start     (ghash_start),
    .h         (ghash_h),
    .in_valid  (ghash_in_valid),
    .in_ready  (ghash_in_ready),
    .in_block  (ghash_in_block),
    .in_last   (ghash_in_last),
    .out_valid (ghash_out_valid),
    .out_hash  (ghash_out_hash),
    .busy      (ghash_busy)
);

endmodule
