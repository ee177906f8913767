module ktx_regs #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         pclk,
    input  wire         apb_rst_n,
    input  wire         test_mode,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,

    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire [2:0]   cmd_op,
    output wire [7:0]   cmd_flow,
    output wire [255:0] cmd_secret,
    output wire [63:0]  cmd_limit,

    input  wire         evt_valid,
    output wire         evt_ready,
    input  wire [7:0]   evt_flow,
    input  wire         evt_kind,

    input  wire [1:0]   err_status,
    input  wire [15:0]  err_drop_count,
    input  wire [7:0]   err_drop_flow,
    input  wire [15:0]  err_mal_count,
    input  wire [7:0]   err_mal_flow
);

localparam ADDR_ID            = 12'h000;
localparam ADDR_CONFIG        = 12'h004;
localparam ADDR_CMD           = 12'h010;
localparam ADDR_STATUS        = 12'h014;
localparam ADDR_STATUS_CLEAR  = 12'h018;
localparam ADDR_SECRET        = 12'h020;
localparam ADDR_LIMIT_LO      = 12'h040;
localparam ADDR_LIMIT_HI      = 12'h044;
localparam ADDR_EVENT         = 12'h050;
localparam ADDR_ERR_STATUS    = 12'h060;
localparam ADDR_ERR_DROP      = 12'h064;
localparam ADDR_ERR_MALFORMED = 12'h068;
localparam ADDR_ERR_OVERFLOW  = 12'h06C;
localparam ADDR_IRQ_ENABLE    = 12'h070;
localparam ADDR_IRQ_STATUS    = 12'h074;

localparam ID_VALUE    = 32'h4B545801;
localparam CREDITS     = 4'd8;
localparam MIRROR_BITS = 51;
localparam CMD_BITS    = 331;

// resets seen across the clocks
wire core_rst_n_pclk;
wire apb_rst_n_clk;
wire apb_side_rst_n;
wire core_side_rst_n;

// each reset reaches the other domain through two stages that assert at its edges, so that the
// registers there which it does not reset never see it change between edges
ktx_reset_sync #(
    .ASYNC_ASSERT (0)
) u_core_reset_pclk (
    .clk       (pclk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_pclk)
);

ktx_reset_sync #(
    .ASYNC_ASSERT (0)
) u_apb_reset_clk (
    .clk       (clk),
    .arst_n    (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_clk)
);

assign apb_side_rst_n = apb_rst_n && core_rst_n_pclk;
assign core_side_rst_n = core_rst_n && apb_rst_n_clk;

// apb access
wire access;
wire write_access;
wire read_access;

reg        ready_flop;
reg        error_flop;
reg [31:0] read_flop;

// one wait state, so that read data and errors leave from flops: the port
// budgets leave no time for a path from apb_paddr to apb_prdata
assign access = apb_psel && apb_penable && apb_rst_n && !ready_flop;
assign write_access = access && apb_pwrite;
assign read_access = access && !apb_pwrite;
assign apb_pready = ready_flop && apb_rst_n;

// apb side registers
reg [255:0] secret;
reg [63:0]  limit;
reg [2:0]   irq_enable;
reg         event_lost;

// staging, not reset
wire secret_write;

assign secret_write = write_access && apb_paddr[11:5] == ADDR_SECRET[11:5] && apb_paddr[1:0] == 2'd0;

// one constant-index write a word, since the flattened netlist of a variable part-select
// gets a negative shift offset that Verilator reads wrongly
integer word;

always @(posedge pclk) begin
    for (word = 0; word < 8; word = word + 1)
        if (secret_write && apb_paddr[4:2] == word)
            secret[32*word +: 32] <= apb_pwdata;
    if (write_access && apb_paddr == ADDR_LIMIT_LO)
        limit[31:0] <= apb_pwdata;
    if (write_access && apb_paddr == ADDR_LIMIT_HI)
        limit[63:32] <= apb_pwdata;
end

always @(posedge pclk) begin
    if (!apb_rst_n)
        irq_enable <= 3'd0;
    else if (write_access && apb_paddr == ADDR_IRQ_ENABLE)
        irq_enable <= apb_pwdata[2:0];
end

// command crossing
wire                cmd_src_ready;
wire                cmd_busy;
wire                cmd_op_legal;
wire                cmd_refused;
wire                cmd_start;
wire [CMD_BITS-1:0] cmd_data;

assign cmd_busy = core_rst_n_pclk && !cmd_src_ready;
assign cmd_op_legal = apb_pwdata[2:0] >= 3'd1 && apb_pwdata[2:0] <= 3'd4;
assign cmd_refused = !core_rst_n_pclk || cmd_busy || !cmd_op_legal;
assign cmd_start = write_access && apb_paddr == ADDR_CMD && !cmd_refused;

ktx_handshake #(
    .WIDTH (CMD_BITS)
) u_cmd_crossing (
    .src_clk   (pclk),
    .src_rst_n (apb_side_rst_n),
    .src_valid (cmd_start),
    .src_ready (cmd_src_ready),
    .src_data  ({apb_pwdata[2:0], apb_pwdata[15:8], secret, limit}),
    .src_done  (),
    .dst_clk   (clk),
    .dst_rst_n (core_side_rst_n),
    .dst_valid (cmd_valid),
    .dst_ready (cmd_ready),
    .dst_data  (cmd_data)
);

assign cmd_op = cmd_data[330:328];
assign cmd_flow = cmd_data[327:320];
assign cmd_secret = cmd_data[319:64];
assign cmd_limit = cmd_data[63:0];

// event credits, core side
reg  [3:0] credits;
reg        event_in_flight;
reg        lost_core;
wire       evt_src_valid;
wire       evt_src_ready;
wire       evt_src_done;
wire       evt_start;
wire       credit_dst_valid;
wire [1:0] credit_dst_data;
wire       credit_back;
wire       lost_cleared;
wire       events_held;

assign evt_src_valid = evt_valid && credits != 4'd0;
assign evt_start = evt_src_valid && evt_src_ready;
assign evt_ready = evt_src_done;
assign credit_back = credit_dst_valid && credit_dst_data[0];
assign lost_cleared = credit_dst_valid && credit_dst_data[1];
// an event whose transfer completes in the cycle is already in the apb queue
assign events_held = credits + {3'd0, event_in_flight && !evt_src_done} != CREDITS;

always @(posedge clk) begin
    if (!core_side_rst_n)
        credits <= CREDITS;
    else if (evt_start && !credit_back)
        credits <= credits - 4'd1;
    else if (credit_back && !evt_start)
        credits <= credits + 4'd1;
end

always @(posedge clk) begin
    if (!core_side_rst_n)
        event_in_flight <= 1'b0;
    else if (evt_start)
        event_in_flight <= 1'b1;
    else if (evt_src_done)
        event_in_flight <= 1'b0;
end

// an event still inside the crossing is sent again after an apb reset, so it
// is not counted as lost, but a credit still on its way back is; the apb reset
// reaches this flop at the same edge as the credit count, which it samples
// before the clear
always @(posedge clk) begin
    if (!core_rst_n)
        lost_core <= 1'b0;
    else if (!apb_rst_n_clk && events_held)
        lost_core <= 1'b1;
    else if (lost_cleared)
        lost_core <= 1'b0;
end

// event crossing
wire       evt_dst_valid;
wire       evt_dst_ready;
wire [8:0] evt_dst_data;

ktx_handshake #(
    .WIDTH (9)
) u_event_crossing (
    .src_clk   (clk),
    .src_rst_n (core_side_rst_n),
    .src_valid (evt_src_valid),
    .src_ready (evt_src_ready),
    .src_data  ({evt_kind, evt_flow}),
    .src_done  (evt_src_done),
    .dst_clk   (pclk),
    .dst_rst_n (apb_side_rst_n),
    .dst_valid (evt_dst_valid),
    .dst_ready (evt_dst_ready),
    .dst_data  (evt_dst_data)
);

// event queue, apb side
reg  [8:0] queue_entry [0:7];
reg  [2:0] queue_head;
reg  [2:0] queue_tail;
reg  [3:0] queue_level;
wire       queue_push;
wire       queue_pop;

assign evt_dst_ready = queue_level != 4'd8;
assign queue_push = evt_dst_valid && evt_dst_ready;
assign queue_pop = read_access && apb_paddr == ADDR_EVENT && queue_level != 4'd0;

always @(posedge pclk) begin
    if (queue_push)
        queue_entry[queue_tail] <= evt_dst_data;
end

always @(posedge pclk) begin
    if (!apb_side_rst_n) begin
        queue_head <= 3'd0;
        queue_tail <= 3'd0;
        queue_level <= 4'd0;
    end else begin
        if (queue_push)
            queue_tail <= queue_tail + 3'd1;
        if (queue_pop)
            queue_head <= queue_head + 3'd1;
        if (queue_push && !queue_pop)
            queue_level <= queue_level + 4'd1;
        else if (queue_pop && !queue_push)
            queue_level <= queue_level - 4'd1;
    end
end

// status mirror crossing
wire                   mirror_dst_valid;
wire [MIRROR_BITS-1:0] mirror_dst_data;
reg  [MIRROR_BITS-2:0] mirror;
reg                    lost_seen;
wire                   lost_reported;

ktx_handshake #(
    .WIDTH (MIRROR_BITS)
) u_mirror_crossing (
    .src_clk   (clk),
    .src_rst_n (core_side_rst_n),
    .src_valid (1'b1),
    .src_ready (),
    .src_data  ({lost_core, err_mal_flow, err_mal_count, err_drop_flow, err_drop_count, err_status}),
    .src_done  (),
    .dst_clk   (pclk),
    .dst_rst_n (apb_side_rst_n),
    .dst_valid (mirror_dst_valid),
    .dst_ready (1'b1),
    .dst_data  (mirror_dst_data)
);

always @(posedge pclk) begin
    if (!apb_side_rst_n)
        mirror <= {(MIRROR_BITS-1){1'b0}};
    else if (mirror_dst_valid)
        mirror <= mirror_dst_data[MIRROR_BITS-2:0];
end

assign lost_reported = mirror_dst_valid && mirror_dst_data[MIRROR_BITS-1] && !lost_seen;

always @(posedge pclk) begin
    if (!apb_side_rst_n)
        lost_seen <= 1'b0;
    else if (mirror_dst_valid)
        lost_seen <= mirror_dst_data[MIRROR_BITS-1];
end

// credit return, one per pop, with the lost acknowledge
reg  [3:0] credits_owed;
reg        lost_owed;
wire       credit_src_valid;
wire       credit_src_ready;
wire       credit_start;
wire       credit_sent;

assign credit_src_valid = credits_owed != 4'd0 || lost_owed;
assign credit_start = credit_src_valid && credit_src_ready;
assign credit_sent = credit_start && credits_owed != 4'd0;

always @(posedge pclk) begin
    if (!apb_side_rst_n)
        credits_owed <= 4'd0;
    else if (queue_pop && !credit_sent)
        credits_owed <= credits_owed + 4'd1;
    else if (credit_sent && !queue_pop)
        credits_owed <= credits_owed - 4'd1;
end

always @(posedge pclk) begin
    if (!apb_side_rst_n)
        lost_owed <= 1'b0;
    else if (lost_reported)
        lost_owed <= 1'b1;
    else if (credit_start)
        lost_owed <= 1'b0;
end

ktx_handshake #(
    .WIDTH (2)
) u_credit_crossing (
    .src_clk   (pclk),
    .src_rst_n (apb_side_rst_n),
    .src_valid (credit_src_valid),
    .src_ready (credit_src_ready),
    .src_data  ({lost_owed, credits_owed != 4'd0}),
    .src_done  (),
    .dst_clk   (clk),
    .dst_rst_n (core_side_rst_n),
    .dst_valid (credit_dst_valid),
    .dst_ready (1'b1),
    .dst_data  (credit_dst_data)
);

// event lost, sticky across a core reset
always @(posedge pclk) begin
    if (!apb_rst_n)
        event_lost <= 1'b0;
    else if (lost_reported)
        event_lost <= 1'b1;
    else if (!core_rst_n_pclk && queue_level != 4'd0)
        event_lost <= 1'b1;
    else if (write_access && apb_paddr == ADDR_STATUS_CLEAR && apb_pwdata[2])
        event_lost <= 1'b0;
end

// interrupt
wire [2:0] irq_status;
reg        irq_flop;

assign irq_status = {event_lost, mirror[1:0] != 2'd0, queue_level != 4'd0};

always @(posedge pclk) begin
    if (!apb_rst_n)
        irq_flop <= 1'b0;
    else
        irq_flop <= (irq_enable & irq_status) != 3'd0;
end

assign irq = irq_flop && apb_rst_n;

// read data and errors
reg  [31:0] read_data;
reg         mapped;
reg         read_only;
wire        write_error;
wire [8:0]  queue_head_entry;

assign queue_head_entry = queue_entry[queue_head];

always @(*) begin
    read_data = 32'd0;
    mapped = 1'b1;
    read_only = 1'b1;
    case (apb_paddr)
        ADDR_ID:
            read_data = ID_VALUE;
        ADDR_CONFIG:
            read_data = LANES;
        ADDR_CMD:
            read_only = 1'b0;
        ADDR_STATUS:
            read_data = {20'd0, queue_level, 5'd0, event_lost, !core_rst_n_pclk, cmd_busy};
        ADDR_STATUS_CLEAR:
            read_only = 1'b0;
        ADDR_SECRET,
        ADDR_SECRET + 12'h004,
        ADDR_SECRET + 12'h008,
        ADDR_SECRET + 12'h00C,
        ADDR_SECRET + 12'h010,
        ADDR_SECRET + 12'h014,
        ADDR_SECRET + 12'h018,
        ADDR_SECRET + 12'h01C: begin
            read_data = secret[32*apb_paddr[4:2] +: 32];
            read_only = 1'b0;
        end
        ADDR_LIMIT_LO: begin
            read_data = limit[31:0];
            read_only = 1'b0;
        end
        ADDR_LIMIT_HI: begin
            read_data = limit[63:32];
            read_only = 1'b0;
        end
        ADDR_EVENT:
            read_data = queue_level != 4'd0 ? {1'b1, 22'd0, queue_head_entry} : 32'd0;
        ADDR_ERR_STATUS:
            read_data = {30'd0, mirror[1:0]};
        ADDR_ERR_DROP:
            read_data = {8'd0, mirror[25:18], mirror[17:2]};
        ADDR_ERR_MALFORMED:
            read_data = {8'd0, mirror[49:42], mirror[41:26]};
        ADDR_ERR_OVERFLOW:
            read_data = 32'd0;
        ADDR_IRQ_ENABLE: begin
            read_data = {29'd0, irq_enable};
            read_only = 1'b0;
        end
        ADDR_IRQ_STATUS:
            read_data = {29'd0, irq_status};
        default:
            mapped = 1'b0;
    endcase
end

assign write_error = read_only || (apb_paddr == ADDR_CMD && cmd_refused);

always @(posedge pclk) begin
    if (!apb_rst_n) begin
        ready_flop <= 1'b0;
        error_flop <= 1'b0;
        read_flop <= 32'd0;
    end else begin
        ready_flop <= access;
        error_flop <= access && (!mapped || (apb_pwrite && write_error));
        read_flop <= read_access ? read_data : 32'd0;
    end
end

assign apb_pslverr = error_flop && apb_rst_n;
assign apb_prdata = apb_rst_n ? read_flop : 32'd0;

endmodule
