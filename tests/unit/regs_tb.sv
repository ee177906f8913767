`timescale 1ns / 1fs

module regs_tb;

localparam int LANES = 2;
localparam real CLK_HALF = 0.4571425;
localparam real PCLK_HALF = 5.0;
localparam real RESET_LENGTH = 40.0;

localparam logic [11:0] ADDR_ID            = 12'h000;
localparam logic [11:0] ADDR_CONFIG        = 12'h004;
localparam logic [11:0] ADDR_CMD           = 12'h010;
localparam logic [11:0] ADDR_STATUS        = 12'h014;
localparam logic [11:0] ADDR_STATUS_CLEAR  = 12'h018;
localparam logic [11:0] ADDR_SECRET        = 12'h020;
localparam logic [11:0] ADDR_LIMIT_LO      = 12'h040;
localparam logic [11:0] ADDR_LIMIT_HI      = 12'h044;
localparam logic [11:0] ADDR_EVENT         = 12'h050;
localparam logic [11:0] ADDR_ERR_STATUS    = 12'h060;
localparam logic [11:0] ADDR_ERR_DROP      = 12'h064;
localparam logic [11:0] ADDR_ERR_MALFORMED = 12'h068;
localparam logic [11:0] ADDR_ERR_OVERFLOW  = 12'h06C;
localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h070;
localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h074;

localparam logic [2:0] OP_INSTALL = 3'd1;
localparam logic [2:0] OP_RETIRE  = 3'd2;
localparam logic [2:0] OP_LIMIT   = 3'd3;
localparam logic [2:0] OP_CLEAR   = 3'd4;

logic clk = 1'b0;
logic pclk = 1'b0;
logic rst_n = 1'b1;
logic presetn = 1'b1;
logic test_mode = 1'b0;

always #(CLK_HALF) clk = ~clk;
always #(PCLK_HALF) pclk = ~pclk;

// resets as the top synchronizes them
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

logic [11:0]  apb_paddr = '0;
logic         apb_psel = 1'b0;
logic         apb_penable = 1'b0;
logic         apb_pwrite = 1'b0;
logic [31:0]  apb_pwdata = '0;
wire  [31:0]  apb_prdata;
wire          apb_pready;
wire          apb_pslverr;
wire          irq;

wire          cmd_valid;
logic         cmd_ready;
wire  [2:0]   cmd_op;
wire  [7:0]   cmd_flow;
wire  [255:0] cmd_secret;
wire  [63:0]  cmd_limit;

logic         evt_valid;
wire          evt_ready;
logic [7:0]   evt_flow;
logic         evt_kind;

logic [1:0]   err_status;
logic [15:0]  err_drop_count;
logic [7:0]   err_drop_flow;
logic [15:0]  err_mal_count;
logic [7:0]   err_mal_flow;

ktx_regs #(
    .LANES (LANES)
) dut (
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

int errors = 0;

task automatic fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
    $fatal(1, "FAIL regs_tb");
endtask

task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
        fail($sformatf("%s: read %h, expected %h", what, seen, wanted));
endtask

// core side: command sink
int           cmd_delay = 3;
int           cmd_wait = 0;
int           executed [256];
logic [255:0] staged_secret [256];
logic [63:0]  staged_limit [256];
logic [2:0]   staged_op [256];
logic         cmd_seen = 1'b0;
logic [330:0] cmd_held;

always @(posedge clk) begin
    if (!core_rst_n) begin
        cmd_ready <= 1'b0;
        cmd_wait <= 0;
    end else if (cmd_valid && cmd_ready) begin
        executed[cmd_flow]++;
        if (cmd_op !== staged_op[cmd_flow] || cmd_secret !== staged_secret[cmd_flow] || cmd_limit !== staged_limit[cmd_flow])
            fail($sformatf("command for flow %0d carries data other than was staged", cmd_flow));
        cmd_ready <= 1'b0;
        cmd_wait <= 0;
    end else if (cmd_valid) begin
        cmd_wait <= cmd_wait + 1;
        if (cmd_wait >= cmd_delay)
            cmd_ready <= 1'b1;
    end else begin
        cmd_ready <= 1'b0;
        cmd_wait <= 0;
    end
end

// command data must hold while it is offered
always @(posedge clk) begin
    if (cmd_valid && cmd_seen && {cmd_op, cmd_flow, cmd_secret, cmd_limit} !== cmd_held)
        fail("command data changed while cmd_valid was high");
    cmd_seen <= cmd_valid && !cmd_ready;
    cmd_held <= {cmd_op, cmd_flow, cmd_secret, cmd_limit};
end

// core side: completion bits and scanner
logic [511:0] completion = '0;
logic [511:0] post_request = '0;
int           core_sent [512];

always @(posedge clk) begin
    if (!core_rst_n) begin
        completion <= '0;
        evt_valid <= 1'b0;
        evt_flow <= '0;
        evt_kind <= 1'b0;
    end else if (evt_valid && evt_ready) begin
        core_sent[{evt_kind, evt_flow}]++;
        completion <= (completion & ~(512'd1 << {evt_kind, evt_flow})) | post_request;
        evt_valid <= 1'b0;
    end else if (!evt_valid && completion != '0) begin
        for (int index = 511; index >= 0; index--) begin
            if (completion[index]) begin
                evt_kind <= index[8];
                evt_flow <= index[7:0];
            end
        end
        evt_valid <= 1'b1;
        completion <= completion | post_request;
    end else begin
        completion <= completion | post_request;
    end
end

task automatic post_event(input logic kind, input logic [7:0] flow);
    @(negedge clk);
    post_request[{kind, flow}] = 1'b1;
    @(negedge clk);
    post_request[{kind, flow}] = 1'b0;
endtask

// core side: error state, cleared by a core reset
logic [49:0] err_next = '0;

always @(posedge clk) begin
    if (!core_rst_n)
        {err_mal_flow, err_mal_count, err_drop_flow, err_drop_count, err_status} <= '0;
    else
        {err_mal_flow, err_mal_count, err_drop_flow, err_drop_count, err_status} <= err_next;
end

// apb master
task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_HALF - 1.0);
    while (!apb_pready) begin
        if (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0)
            fail("prdata or pslverr driven while pready is low");
        @(negedge pclk);
        #(PCLK_HALF - 1.0);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
endtask

task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic want_error);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== want_error)
        fail($sformatf("write %h to %h: pslverr %b, expected %b", wdata, addr, slverr, want_error));
endtask

task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input logic want_error);
    logic slverr;
    apb_transfer(1'b0, addr, 32'd0, rdata, slverr);
    if (slverr !== want_error)
        fail($sformatf("read of %h: pslverr %b, expected %b", addr, slverr, want_error));
endtask

task automatic apb_check(input logic [11:0] addr, input logic [31:0] wanted);
    logic [31:0] rdata;
    apb_read(addr, rdata, 1'b0);
    expect_value($sformatf("register %h", addr), rdata, wanted);
endtask

// host view of events
int delivered [512];
int queue_seen_max = 0;

task automatic pop_event(output logic [31:0] value);
    apb_read(ADDR_EVENT, value, 1'b0);
    if (value[31]) begin
        if (value[30:9] !== '0)
            fail($sformatf("event with stray bits %h", value));
        delivered[value[8:0]]++;
    end else if (value !== 32'd0) begin
        fail($sformatf("empty event read returned %h", value));
    end
endtask

task automatic drain_events();
    logic [31:0] value;
    repeat (40) begin
        pop_event(value);
    end
    pop_event(value);
    if (value !== 32'd0)
        fail("event queue did not drain");
endtask

task automatic wait_ns(input real time_ns);
    #(time_ns);
endtask

task automatic wait_cmd_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
        apb_read(ADDR_STATUS, status, 1'b0);
        polls++;
        if (polls > 200)
            fail("cmd_busy never cleared");
    end while (status[0]);
endtask

// stage the data a command for this flow will carry
task automatic stage_command(input logic [2:0] op, input logic [7:0] flow);
    logic [255:0] secret;
    logic [63:0]  limit;
    for (int word = 0; word < 8; word++) begin
        secret[32*word +: 32] = $urandom;
        apb_write(ADDR_SECRET + 12'(4 * word), secret[32*word +: 32], 1'b0);
    end
    limit = {$urandom, $urandom};
    apb_write(ADDR_LIMIT_LO, limit[31:0], 1'b0);
    apb_write(ADDR_LIMIT_HI, limit[63:32], 1'b0);
    staged_secret[flow] = secret;
    staged_limit[flow] = limit;
    staged_op[flow] = op;
endtask

task automatic reset_pulse(input logic core, input logic apb);
    if (core)
        rst_n = 1'b0;
    if (apb)
        presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
endtask

// the first cycle that pready is high after a reset must give a real access
task automatic first_access_after_reset();
    logic [31:0] rdata;
    apb_read(ADDR_ID, rdata, 1'b0);
    expect_value("ID just after reset", rdata, 32'h4B545801);
endtask

task automatic clear_counts();
    for (int index = 0; index < 512; index++) begin
        delivered[index] = 0;
        core_sent[index] = 0;
    end
    for (int index = 0; index < 256; index++) begin
        executed[index] = 0;
    end
endtask

task automatic clear_lost();
    logic [31:0] status;
    apb_write(ADDR_STATUS_CLEAR, 32'h4, 1'b0);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[2])
        fail("event_lost did not clear");
endtask

// register access
task automatic test_registers();
    logic [31:0] rdata;
    logic [31:0] words [8];
    logic [11:0] unmapped [13] = '{12'h008, 12'h00C, 12'h01C, 12'h048, 12'h04C, 12'h054, 12'h05C,
                                   12'h078, 12'h100, 12'hFFC, 12'h001, 12'h022, 12'h043};
    apb_check(ADDR_ID, 32'h4B545801);
    apb_check(ADDR_CONFIG, LANES);
    apb_check(ADDR_STATUS, 32'd0);
    apb_check(ADDR_EVENT, 32'd0);
    apb_check(ADDR_ERR_STATUS, 32'd0);
    apb_check(ADDR_ERR_DROP, 32'd0);
    apb_check(ADDR_ERR_MALFORMED, 32'd0);
    apb_check(ADDR_ERR_OVERFLOW, 32'd0);
    apb_check(ADDR_IRQ_ENABLE, 32'd0);
    apb_check(ADDR_IRQ_STATUS, 32'd0);

    for (int word = 0; word < 8; word++) begin
        words[word] = $urandom;
        apb_write(ADDR_SECRET + 12'(4 * word), words[word], 1'b0);
    end
    for (int word = 0; word < 8; word++) begin
        apb_check(ADDR_SECRET + 12'(4 * word), words[word]);
    end
    apb_write(ADDR_LIMIT_LO, 32'h89ABCDEF, 1'b0);
    apb_write(ADDR_LIMIT_HI, 32'h01234567, 1'b0);
    apb_check(ADDR_LIMIT_LO, 32'h89ABCDEF);
    apb_check(ADDR_LIMIT_HI, 32'h01234567);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 1'b0);
    apb_check(ADDR_IRQ_ENABLE, 32'h7);
    apb_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);

    // read-only registers refuse writes
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_CONFIG, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'h0, 1'b1);
    apb_write(ADDR_EVENT, 32'h0, 1'b1);
    apb_write(ADDR_ERR_STATUS, 32'h0, 1'b1);
    apb_write(ADDR_ERR_DROP, 32'h0, 1'b1);
    apb_write(ADDR_ERR_MALFORMED, 32'h0, 1'b1);
    apb_write(ADDR_ERR_OVERFLOW, 32'h0, 1'b1);
    apb_write(ADDR_IRQ_STATUS, 32'h7, 1'b1);
    apb_check(ADDR_ID, 32'h4B545801);
    apb_check(ADDR_IRQ_STATUS, 32'd0);

    // write-only registers read as zero
    apb_check(ADDR_CMD, 32'd0);
    apb_check(ADDR_STATUS_CLEAR, 32'd0);

    // unmapped and unaligned addresses
    foreach (unmapped[index]) begin
        apb_read(unmapped[index], rdata, 1'b1);
        expect_value($sformatf("unmapped %h", unmapped[index]), rdata, 32'd0);
        apb_write(unmapped[index], 32'hFFFFFFFF, 1'b1);
    end
    for (int word = 0; word < 8; word++) begin
        apb_check(ADDR_SECRET + 12'(4 * word), words[word]);
    end
    apb_check(ADDR_LIMIT_LO, 32'h89ABCDEF);
    $display("registers: every address read and written");
endtask

// commands
task automatic issue_command(input logic [2:0] op, input logic [7:0] flow, input logic want_error);
    apb_write(ADDR_CMD, {16'd0, flow, 5'd0, op}, want_error);
endtask

task automatic test_commands();
    logic [31:0] status;
    clear_counts();

    // one command held off by the core
    cmd_delay = 400;
    stage_command(OP_INSTALL, 8'd10);
    issue_command(OP_INSTALL, 8'd10, 1'b0);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (!status[0])
        fail("cmd_busy clear with a command in flight");
    issue_command(OP_RETIRE, 8'd11, 1'b1);
    for (int word = 0; word < 8; word++) begin
        apb_write(ADDR_SECRET + 12'(4 * word), ~staged_secret[10][32*word +: 32], 1'b0);
    end
    apb_write(ADDR_LIMIT_LO, ~staged_limit[10][31:0], 1'b0);
    wait_cmd_idle();
    if (executed[10] != 1 || executed[11] != 0)
        fail($sformatf("held command executed %0d times, refused one %0d", executed[10], executed[11]));

    // illegal operations
    cmd_delay = 2;
    for (int op = 0; op < 8; op++) begin
        if (op == 0 || op > 4) begin
            issue_command(3'(op), 8'(20 + op), 1'b1);
        end
    end

    // every legal operation, back to back
    for (int op = 1; op <= 4; op++) begin
        stage_command(3'(op), 8'(30 + op));
        issue_command(3'(op), 8'(30 + op), 1'b0);
        wait_cmd_idle();
    end
    wait_ns(200.0);
    for (int op = 0; op < 8; op++) begin
        if (executed[20 + op] != 0)
            fail($sformatf("illegal op %0d executed", op));
    end
    for (int op = 1; op <= 4; op++) begin
        if (executed[30 + op] != 1)
            fail($sformatf("op %0d executed %0d times", op, executed[30 + op]));
    end
    $display("commands: held, refused while busy, illegal ops refused, all four ops crossed once");
endtask

// events and credits
task automatic test_events();
    logic [31:0] value;
    logic [31:0] status;
    clear_counts();

    post_event(1'b0, 8'd1);
    post_event(1'b1, 8'd2);
    post_event(1'b0, 8'd3);
    wait_ns(300.0);
    apb_read(ADDR_STATUS, status, 1'b0);
    expect_value("queue level of 3", status[11:8], 4'd3);
    repeat (3) begin
        pop_event(value);
        if (!value[31])
            fail("queue empty too early");
    end
    pop_event(value);
    if (delivered[{1'b0, 8'd1}] != 1 || delivered[{1'b1, 8'd2}] != 1 || delivered[{1'b0, 8'd3}] != 1)
        fail("first three events not delivered once each");

    // more events than credits
    for (int flow = 40; flow < 52; flow++) begin
        post_event(1'b0, 8'(flow));
    end
    wait_ns(1500.0);
    apb_read(ADDR_STATUS, status, 1'b0);
    expect_value("queue level when full", status[11:8], 4'd8);
    if ($countones(completion) != 4)
        fail($sformatf("core holds %0d events, expected 4", $countones(completion)));
    pop_event(value);
    wait_ns(300.0);
    apb_read(ADDR_STATUS, status, 1'b0);
    expect_value("queue level after one credit", status[11:8], 4'd8);
    drain_events();
    for (int flow = 40; flow < 52; flow++) begin
        if (delivered[flow] != 1 || core_sent[flow] != 1)
            fail($sformatf("event of flow %0d delivered %0d times", flow, delivered[flow]));
    end
    wait_ns(300.0);
    if (dut.credits != 4'd8)
        fail($sformatf("core credits %0d after draining", dut.credits));
    $display("events: queue of 8, credits hold back the rest, each delivered once");
endtask

// error mirror
task automatic test_mirror();
    logic [49:0] state;
    for (int round = 0; round < 4; round++) begin
        for (int part = 0; part < 2; part++) begin
            state[25*part +: 25] = 25'($urandom);
        end
        @(negedge clk);
        err_next = state;
        wait_ns(300.0);
        apb_check(ADDR_ERR_STATUS, {30'd0, state[1:0]});
        apb_check(ADDR_ERR_DROP, {8'd0, state[25:18], state[17:2]});
        apb_check(ADDR_ERR_MALFORMED, {8'd0, state[49:42], state[41:26]});
        apb_check(ADDR_ERR_OVERFLOW, 32'd0);
    end
    $display("mirror: error state seen from the apb side");
endtask

// interrupt
task automatic wait_irq(input logic wanted, input string what);
    wait_ns(100.0);
    if (irq !== wanted)
        fail($sformatf("irq %b, expected %b, %s", irq, wanted, what));
endtask

task automatic test_irq();
    logic [31:0] value;
    @(negedge clk);
    err_next = '0;
    wait_ns(300.0);
    apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
    wait_irq(1'b0, "nothing pending");
    post_event(1'b1, 8'd77);
    wait_ns(200.0);
    wait_irq(1'b1, "event queued");
    apb_check(ADDR_IRQ_STATUS, 32'h1);
    pop_event(value);
    wait_irq(1'b0, "event popped");

    @(negedge clk);
    err_next = 50'd2;
    wait_ns(300.0);
    wait_irq(1'b0, "error masked");
    apb_check(ADDR_IRQ_STATUS, 32'h2);
    apb_write(ADDR_IRQ_ENABLE, 32'h2, 1'b0);
    wait_irq(1'b1, "error enabled");
    @(negedge clk);
    err_next = '0;
    wait_ns(300.0);
    wait_irq(1'b0, "error cleared");

    // a core reset that empties a queue holding events
    apb_write(ADDR_IRQ_ENABLE, 32'h4, 1'b0);
    post_event(1'b0, 8'd78);
    wait_ns(300.0);
    reset_pulse(1'b1, 1'b0);
    wait_ns(200.0);
    apb_check(ADDR_STATUS, 32'h4);
    apb_check(ADDR_IRQ_ENABLE, 32'h4);
    wait_irq(1'b1, "event lost");
    apb_write(ADDR_STATUS_CLEAR, 32'h4, 1'b0);
    wait_irq(1'b0, "event lost cleared");
    apb_write(ADDR_IRQ_ENABLE, 32'h7, 1'b0);
    post_event(1'b0, 8'd79);
    wait_ns(300.0);
    wait_irq(1'b1, "before apb reset");
    presetn = 1'b0;
    #1.0;
    if (irq !== 1'b0)
        fail("irq high while presetn is low");
    #(RESET_LENGTH);
    presetn = 1'b1;
    first_access_after_reset();
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    apb_read(ADDR_STATUS, value, 1'b0);
    if (!value[2])
        fail("apb reset with a queued event did not set event_lost");
    clear_lost();
    drain_events();
    $display("irq: each source, masks, lost events, apb reset");
endtask

// quiet resets
task automatic test_quiet_resets();
    logic [31:0] status;
    wait_ns(500.0);
    reset_pulse(1'b0, 1'b1);
    first_access_after_reset();
    wait_ns(300.0);
    apb_read(ADDR_STATUS, status, 1'b0);
    expect_value("status after quiet apb reset", status, 32'd0);
    reset_pulse(1'b1, 1'b0);
    wait_ns(300.0);
    apb_read(ADDR_STATUS, status, 1'b0);
    expect_value("status after quiet core reset", status, 32'd0);
    reset_pulse(1'b1, 1'b1);
    first_access_after_reset();
    wait_ns(300.0);
    apb_read(ADDR_STATUS, status, 1'b0);
    expect_value("status after quiet full reset", status, 32'd0);
    $display("quiet resets: no event_lost, nothing pending");
endtask

// a command refused while the core is in reset
task automatic test_command_in_core_reset();
    logic [31:0] status;
    clear_counts();
    stage_command(OP_INSTALL, 8'd90);
    rst_n = 1'b0;
    // the core reset reaches pclk through two stages that assert at its edges
    repeat (3) @(posedge pclk);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (!status[1])
        fail("core_reset not shown");
    issue_command(OP_INSTALL, 8'd90, 1'b1);
    rst_n = 1'b1;
    do begin
        apb_read(ADDR_STATUS, status, 1'b0);
    end while (status[1]);
    stage_command(OP_RETIRE, 8'd91);
    issue_command(OP_RETIRE, 8'd91, 1'b0);
    wait_cmd_idle();
    wait_ns(200.0);
    if (executed[90] != 0 || executed[91] != 1)
        fail("command during core reset executed, or the first after it was not");
    $display("core reset: command refused with pslverr, first command after it runs");
endtask

// a reset of one or both sides in each cycle of a command crossing
task automatic sweep_command_reset(input logic core, input logic apb);
    int flow;
    int runs = 0;
    for (real offset = 0.0; offset < 100.0; offset += 0.7) begin
        clear_counts();
        flow = 60 + (runs % 90);
        cmd_delay = $urandom_range(0, 8);
        stage_command(OP_INSTALL, 8'(flow));
        issue_command(OP_INSTALL, 8'(flow), 1'b0);
        #(offset);
        staged_op[flow + 100] = OP_INSTALL;
        staged_secret[flow + 100] = staged_secret[flow];
        staged_limit[flow + 100] = staged_limit[flow];
        reset_pulse(core, apb);
        if (apb && !core) begin
            issue_command(OP_INSTALL, 8'(flow + 100), 1'b0);
        end else begin
            first_access_after_reset();
        end
        wait_ns(300.0);
        if (executed[flow] > 1)
            fail($sformatf("command executed %0d times, reset at %0.1f ns", executed[flow], offset));
        if (apb && !core && offset > 80.0 && executed[flow] != 1)
            fail("command finished before the reset was lost");
        wait_cmd_idle();
        if (apb && !core && executed[flow + 100] != 1)
            fail("first command after the apb reset not executed once");
        wait_ns(100.0);
        if (executed[flow] > 1)
            fail("command executed again after the reset");
        runs++;
    end
    $display("command sweep (core %0d, apb %0d): %0d reset positions, none executed twice", core, apb, runs);
endtask

// a reset of one or both sides in each cycle of an event crossing
task automatic sweep_event_reset(input logic core, input logic apb, input logic host_polls);
    int flow;
    int runs = 0;
    int lost_runs = 0;
    int resent_runs = 0;
    logic [31:0] status;
    logic [3:0] level_at_reset;
    int sent_at_reset;
    for (real offset = 0.0; offset < 60.0; offset += 0.7) begin
        clear_counts();
        flow = 1 + (runs % 200);
        post_event(1'b0, 8'(flow));
        fork
            begin
                logic [31:0] value;
                if (host_polls) begin
                    repeat (12) begin
                        pop_event(value);
                    end
                end
            end
            begin
                #(offset);
                level_at_reset = dut.queue_level;
                sent_at_reset = core_sent[flow];
                reset_pulse(core, apb);
            end
        join
        first_access_after_reset();
        wait_ns(300.0);
        apb_read(ADDR_STATUS, status, 1'b0);
        drain_events();
        if (delivered[flow] > 1)
            fail($sformatf("event delivered %0d times, reset at %0.1f ns", delivered[flow], offset));
        if (core && !apb && delivered[flow] != 0 && !host_polls)
            fail("event from before the core reset delivered");
        if (!core && delivered[flow] == 0 && !status[2])
            fail($sformatf("event neither delivered nor flagged lost, reset at %0.1f ns", offset));
        if (!core && !host_polls && status[2] != (delivered[flow] == 0))
            fail($sformatf("event_lost %b with the event delivered %0d times after an apb reset", status[2], delivered[flow]));
        if (core && !apb && level_at_reset != 0 && !status[2])
            fail("core reset emptied a queue holding an event without event_lost");
        if (core && apb && status[2])
            fail("event_lost set after a reset of both sides");
        if (status[2])
            lost_runs++;
        if (!core && sent_at_reset == 0 && delivered[flow] == 1)
            resent_runs++;
        if (status[2])
            clear_lost();
        runs++;
    end
    $display("event sweep (core %0d, apb %0d, polling %0d): %0d reset positions, %0d flagged lost, %0d sent after the reset",
             core, apb, host_polls, runs, lost_runs, resent_runs);
endtask

// monitors
always @(posedge pclk) begin
    if (dut.evt_dst_valid && dut.queue_level == 4'd8)
        fail("event offered to a full queue");
end

task automatic check_apb_quiet();
    if (!presetn && (apb_pready !== 1'b0 || apb_prdata !== 32'd0 || apb_pslverr !== 1'b0 || irq !== 1'b0))
        fail($sformatf("apb outputs active while presetn is low: pready %b prdata %h pslverr %b irq %b", apb_pready, apb_prdata, apb_pslverr, irq));
endtask

always @(negedge presetn) begin
    #0.1;
    check_apb_quiet();
end

always @(pclk) begin
    if (!presetn) begin
        #0.1;
        check_apb_quiet();
    end
end

// power-on reset from a random state
initial begin
    clear_counts();
    for (int index = 0; index < 256; index++) begin
        staged_op[index] = 3'd0;
    end
    #0.01;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    first_access_after_reset();
    wait_ns(200.0);

    test_registers();
    test_commands();
    test_events();
    test_mirror();
    test_irq();
    test_quiet_resets();
    test_command_in_core_reset();
    sweep_command_reset(1'b0, 1'b1);
    sweep_command_reset(1'b1, 1'b0);
    sweep_command_reset(1'b1, 1'b1);
    sweep_event_reset(1'b0, 1'b1, 1'b0);
    sweep_event_reset(1'b0, 1'b1, 1'b1);
    sweep_event_reset(1'b1, 1'b0, 1'b0);
    sweep_event_reset(1'b1, 1'b1, 1'b0);

    if (errors == 0)
        $display("PASS regs_tb");
    else
        $fatal(1, "FAIL regs_tb");
    $finish;
end

endmodule
