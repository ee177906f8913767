module keysched_idle (
    input wire         clk,
    input wire         rst_n,
    input wire         job_valid,
    input wire [7:0]   job_flow,
    input wire         job_kind,
    input wire [255:0] job_secret,
    input wire         aes_req_ready,
    input wire         aes_rsp_valid,
    input wire [127:0] aes_rsp_block,
    input wire         done_ready
);

ktx_keysched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_ready     (),
    .job_flow      (job_flow),
    .job_kind      (job_kind),
    .job_secret    (job_secret),
    .aes_req_valid (),
    .aes_req_ready (aes_req_ready),
    .aes_req_key   (),
    .aes_rsp_valid (aes_rsp_valid),
    .aes_rsp_block (aes_rsp_block),
    .done_valid    (),
    .done_ready    (done_ready),
    .done_flow     (),
    .done_kind     (),
    .done_secret   (),
    .done_key      (),
    .done_iv       (),
    .done_h        (),
    .busy          ()
);

// every register of the key schedule and its SHA-256 core
wire [2207:0] held = {dut.state, dut.launch, dut.step, dut.next_step, dut.aes_req_valid, dut.done_valid,
                      dut.done_flow, dut.done_kind, dut.secret, dut.inner_state, dut.outer_state, dut.key, dut.iv,
                      dut.done_h, dut.u_sha.busy, dut.u_sha.done, dut.u_sha.round, dut.u_sha.a, dut.u_sha.b,
                      dut.u_sha.c, dut.u_sha.d, dut.u_sha.e, dut.u_sha.f, dut.u_sha.g, dut.u_sha.h, dut.u_sha.hkw,
                      dut.u_sha.chain, dut.u_sha.schedule};

// the cycles in which the clock gate of the key schedule is closed
reg           closed = 1'b0;
reg  [2207:0] held_before;

always @(posedge clk) begin
    closed <= rst_n && dut.state == 3'd0 && !job_valid;
    held_before <= held;
end

always @(*) begin
    assert (!dut.u_sha.done || !dut.u_sha.busy);
    assert (dut.state == 3'd1 || !dut.u_sha.busy && !dut.u_sha.done && !dut.launch);
    if (closed)
        assert (held == held_before);
end

endmodule
