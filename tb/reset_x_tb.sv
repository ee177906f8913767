`timescale 1ns / 1ps

module reset_x_tb;

localparam real CLK_HALF = 0.4571425;
localparam real PCLK_HALF = 5.0;
localparam real RESET_LENGTH = 40.0;
localparam CHECK_CYCLES = 600;
localparam [31:0] ID_VALUE = 32'h4B545801;

reg          clk;
reg          pclk;
reg          rst_n;
reg          presetn;
reg  [11:0]  apb_paddr;
reg          apb_psel;
reg          apb_penable;
reg          apb_pwrite;
reg  [31:0]  apb_pwdata;

wire [15:0]  scan_out;
wire         s_axis_tready;
wire [127:0] m_axis_tdata;
wire [15:0]  m_axis_tkeep;
wire [9:0]   m_axis_tuser;
wire         m_axis_tlast;
wire         m_axis_tvalid;
wire [31:0]  apb_prdata;
wire         apb_pready;
wire         apb_pslverr;
wire         irq;

ktx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tkeep  (16'd0),
    .s_axis_tuser  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq)
);

initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
end

initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = !pclk;
end

integer unknowns = 0;
integer samples = 0;
reg     checking = 1'b0;

task automatic expect_known(input string name, input logic [127:0] value, input integer width);
    logic [127:0] mask;
    mask = (width == 128) ? {128{1'b1}} : ((128'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20)
            $display("reset_x: %s is %b at %0.3f ns", name, value[15:0], $realtime);
    end
endtask

// control outputs after reset
// scan_out is left out: once the chains are stitched it shows the last flop of each chain, data that
// has no reset and that the tester reads only while shifting
always @(negedge clk) begin
    if (checking) begin
        samples = samples + 1;
        expect_known("s_axis_tready", s_axis_tready, 1);
        expect_known("m_axis_tvalid", m_axis_tvalid, 1);
        expect_known("m_axis_tlast", m_axis_tlast, 1);
        expect_known("m_axis_tkeep", m_axis_tkeep, 16);
        expect_known("m_axis_tuser", m_axis_tuser, 10);
        expect_known("apb_pready", apb_pready, 1);
        expect_known("apb_pslverr", apb_pslverr, 1);
        expect_known("irq", irq, 1);
    end
end

integer wait_cycles;
reg [31:0] read_data;
reg        read_error;

initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_paddr = 12'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;

    // both resets at their minimum length, off the clock edges
    #(3.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // read ID on the APB
    repeat (20) @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_cycles < 16) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (wait_cycles == 16)
        $fatal(1, "reset_x: FAIL ID read never completed");
    if (read_data !== ID_VALUE || read_error !== 1'b0)
        $fatal(1, "reset_x: FAIL ID read gave %h with pslverr %b", read_data, read_error);
    if (unknowns != 0)
        $fatal(1, "reset_x: FAIL %0d unknown control outputs in %0d samples after reset", unknowns, samples);
    $display("reset_x: PASS %0d samples of the control outputs known after reset, ID %h", samples, read_data);
    $finish;
end

endmodule
