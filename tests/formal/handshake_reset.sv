module handshake_reset #(
    parameter MIN_EDGES = 4,
    parameter CORE_MIN_PCLK_EDGES = MIN_EDGES,
    parameter INDUCTION = 1
) (
    input wire        clk,
    input wire        pclk,
    input wire        rst_n,
    input wire        presetn,
    input wire [75:0] status
);

// resets of ktx and ktx_regs, test_mode low
wire core_rst_n;
wire apb_rst_n;
wire core_rst_n_pclk;
wire apb_rst_n_clk;
wire apb_side_rst_n;
wire core_side_rst_n;

ktx_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
);

ktx_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n)
);

ktx_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_pclk)
);

ktx_reset_sync u_apb_reset_clk (
    .clk       (clk),
    .arst_n    (apb_rst_n),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n_clk)
);

assign apb_side_rst_n = apb_rst_n && core_rst_n_pclk;
assign core_side_rst_n = core_rst_n && apb_rst_n_clk;

// status mirror crossing of ktx_regs, as written and with the reset of its acknowledge removed
wire        original_src_ready;
wire        original_src_done;
wire        original_dst_valid;
wire [75:0] original_dst_data;
wire        mutant_src_ready;
wire        mutant_src_done;
wire        mutant_dst_valid;
wire [75:0] mutant_dst_data;

ktx_handshake #(
    .WIDTH (76)
) u_original (
    .src_clk   (clk),
    .src_rst_n (core_side_rst_n),
    .src_valid (1'b1),
    .src_ready (original_src_ready),
    .src_data  (status),
    .src_done  (original_src_done),
    .dst_clk   (pclk),
    .dst_rst_n (apb_side_rst_n),
    .dst_valid (original_dst_valid),
    .dst_ready (1'b1),
    .dst_data  (original_dst_data)
);

ktx_handshake #(
    .WIDTH (76)
) u_mutant (
    .src_clk   (clk),
    .src_rst_n (core_side_rst_n),
    .src_valid (1'b1),
    .src_ready (mutant_src_ready),
    .src_data  (status),
    .src_done  (mutant_src_done),
    .dst_clk   (pclk),
    .dst_rst_n (apb_side_rst_n),
    .dst_valid (mutant_dst_valid),
    .dst_ready (1'b1),
    .dst_data  (mutant_dst_data)
);

// first edge of each clock
// every flop of a domain holds its start value until that edge, so the two copies are made to start
// alike by assuming them equal until then
reg clk_started = 1'b0;
reg pclk_started = 1'b0;

always @(posedge clk)
    clk_started <= 1'b1;

always @(posedge pclk)
    pclk_started <= 1'b1;

// edges seen while each reset is low
// an edge in the step that asserts a reset is counted, which lets a reset be one edge shorter
reg [2:0] core_reset_clk_edges = 3'd0;
reg [2:0] core_reset_pclk_edges = 3'd0;
reg [2:0] apb_reset_clk_edges = 3'd0;
reg [2:0] apb_reset_pclk_edges = 3'd0;

always @(posedge clk or posedge rst_n)
    if (rst_n)
        core_reset_clk_edges <= 3'd0;
    else if (core_reset_clk_edges != 3'd7)
        core_reset_clk_edges <= core_reset_clk_edges + 3'd1;

always @(posedge pclk or posedge rst_n)
    if (rst_n)
        core_reset_pclk_edges <= 3'd0;
    else if (core_reset_pclk_edges != 3'd7)
        core_reset_pclk_edges <= core_reset_pclk_edges + 3'd1;

always @(posedge clk or posedge presetn)
    if (presetn)
        apb_reset_clk_edges <= 3'd0;
    else if (apb_reset_clk_edges != 3'd7)
        apb_reset_clk_edges <= apb_reset_clk_edges + 3'd1;

always @(posedge pclk or posedge presetn)
    if (presetn)
        apb_reset_pclk_edges <= 3'd0;
    else if (apb_reset_pclk_edges != 3'd7)
        apb_reset_pclk_edges <= apb_reset_pclk_edges + 3'd1;

// each release judged on the counts just before it
reg core_release_long = 1'b1;
reg apb_release_long = 1'b1;

always @(posedge rst_n)
    core_release_long <= core_reset_clk_edges >= MIN_EDGES && core_reset_pclk_edges >= CORE_MIN_PCLK_EDGES;

always @(posedge presetn)
    apb_release_long <= apb_reset_clk_edges >= MIN_EDGES && apb_reset_pclk_edges >= MIN_EDGES;

// assumptions
// each reset is held low for at least 4 cycles of clk and of pclk (KTX specification, Minimum reset
// length), and both are low before the first clock edge, since the block's state is given only after
// a reset of both (KTX specification, Reset behaviour). Either reset may be asserted and released at
// any step, and the clocks are free, so every phase and ratio of clk and pclk is covered.
always @(*) begin
    assume (core_release_long);
    assume (apb_release_long);
    if (!clk_started && !pclk_started)
        assume (!rst_n && !presetn);
    if (!clk_started)
        assume (u_mutant.request == u_original.request && u_mutant.data == u_original.data
                && u_mutant.u_acknowledge_sync.stage1 == u_original.u_acknowledge_sync.stage1
                && u_mutant.u_acknowledge_sync.stage2 == u_original.u_acknowledge_sync.stage2);
    if (!pclk_started)
        assume (u_mutant.acknowledge == u_original.acknowledge
                && u_mutant.u_request_sync.stage1 == u_original.u_request_sync.stage1
                && u_mutant.u_request_sync.stage2 == u_original.u_request_sync.stage2);
end

// ports of the crossing
always @(*) begin
    assert (mutant_src_ready == original_src_ready);
    assert (mutant_src_done == original_src_done);
    assert (mutant_dst_valid == original_dst_valid);
    assert (mutant_dst_data == original_dst_data);
end

// inductive invariant
// the copies differ only in the acknowledge and only until the next pclk edge, and the source side
// stays in reset until that edge
wire acknowledge_differs = u_mutant.acknowledge != u_original.acknowledge;
wire request_seen = u_original.u_request_sync.stage2;

generate
    if (INDUCTION) begin : invariant
        always @(*) begin
            assert (!u_core_reset.stage2 || u_core_reset.stage1);
            assert (!u_apb_reset.stage2 || u_apb_reset.stage1);
            assert (!u_core_reset_pclk.stage2 || u_core_reset_pclk.stage1);
            assert (!u_apb_reset_clk.stage2 || u_apb_reset_clk.stage1);

            assert (u_mutant.request == u_original.request);
            assert (u_mutant.data == u_original.data);
            assert (u_mutant.u_acknowledge_sync.stage1 == u_original.u_acknowledge_sync.stage1);
            assert (u_mutant.u_acknowledge_sync.stage2 == u_original.u_acknowledge_sync.stage2);
            assert (u_mutant.u_request_sync.stage1 == u_original.u_request_sync.stage1);
            assert (u_mutant.u_request_sync.stage2 == u_original.u_request_sync.stage2);

            if (request_seen && !apb_rst_n)
                assert (!u_apb_reset.stage1);
            if (request_seen && !core_rst_n_pclk)
                assert (!u_core_reset_pclk.stage1 && !rst_n && core_reset_pclk_edges <= 3'd1);

            if (acknowledge_differs) begin
                assert (u_mutant.acknowledge && !u_original.u_request_sync.stage1 && !request_seen);
                assert (!core_side_rst_n);
                if (apb_rst_n)
                    assert (!rst_n && core_reset_pclk_edges <= 3'd2);
            end
        end
    end
endgenerate

// reachable
// after a completed transfer the acknowledges differ under each reset alone, and after any difference
// a transfer completes again
reg completed = 1'b0;
reg differed = 1'b0;

always @(posedge clk)
    if (original_src_done)
        completed <= 1'b1;

always @(posedge pclk)
    if (acknowledge_differs)
        differed <= 1'b1;

always @(*) begin
    cover (acknowledge_differs && completed && presetn && apb_rst_n);
    cover (acknowledge_differs && completed && rst_n && core_rst_n);
    cover (differed && original_src_done);
end

endmodule
