module ktx_handshake #(
    parameter WIDTH = 1
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_done,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output wire             dst_valid,
    input  wire             dst_ready,
    output wire [WIDTH-1:0] dst_data
);

reg             request;
reg             acknowledge;
reg [WIDTH-1:0] data;
wire            request_seen;
wire            acknowledge_seen;

// source side
ktx_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
);

// the outputs come from the handshake's registers alone, which each side's reset clears at its edges
assign src_ready = !request && !acknowledge_seen;
assign src_done = request && acknowledge_seen;

always @(posedge src_clk) begin
    if (!src_rst_n)
        request <= 1'b0;
    else if (src_valid && src_ready)
        request <= 1'b1;
    else if (acknowledge_seen)
        request <= 1'b0;
end

// held while the request is up
always @(posedge src_clk) begin
    if (src_valid && src_ready)
        data <= src_data;
end

// destination side
ktx_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
);

assign dst_valid = request_seen && !acknowledge;
assign dst_data = data;

always @(posedge dst_clk) begin
    if (!dst_rst_n)
        acknowledge <= 1'b0;
    else if (dst_valid && dst_ready)
        acknowledge <= 1'b1;
    else if (!request_seen)
        acknowledge <= 1'b0;
end

endmodule
