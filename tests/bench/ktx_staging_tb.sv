`timescale 1ns/1ps

module ktx_staging_tb;

`include "ktx_crypto.svh"

localparam logic [11:0] ADDRESS_CMD = 12'h010;
localparam logic [11:0] ADDRESS_STATUS = 12'h014;
localparam logic [11:0] ADDRESS_STATUS_CLEAR = 12'h018;
localparam logic [11:0] ADDRESS_SECRET = 12'h020;
localparam logic [11:0] ADDRESS_LIMIT_LO = 12'h040;
localparam logic [11:0] ADDRESS_LIMIT_HI = 12'h044;
localparam logic [11:0] ADDRESS_EVENT = 12'h050;
localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h070;
localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h074;

localparam int OP_INSTALL = 1;
localparam int OP_SET_LIMIT = 3;
localparam int OP_CLEAR_ERRORS = 4;
localparam int FLOW = 45;
localparam int INTERRUPT_FLOW = 46;
localparam int DROPPED_FLOW = 47;
localparam int IRQ_LATENCY_CYCLES = 4;
localparam int IRQ_HOLD_CYCLES = 20;
localparam real PCLK_PERIOD_NS = 10.0;
localparam int RESET_CYCLES = 4;
localparam longint RUN_LIMIT_CYCLES = 200000;
localparam int UPDATE_BOUND = 1400;

// clocks and resets

real clk_period_ns;
logic clk;
logic pclk;
logic rst_n;
logic presetn;
longint clk_cycle;

initial begin
  clk_period_ns = 0.914285;
  void'($value$plusargs("period_ns=%f", clk_period_ns));
  clk = 0;
  forever #(clk_period_ns / 2.0) clk = !clk;
end

initial begin
  pclk = 0;
  #3.3;
  forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
end

initial clk_cycle = 0;

always @(posedge clk) clk_cycle <= clk_cycle + 1;

// design

logic [127:0] s_axis_tdata;
logic [15:0] s_axis_tkeep;
logic [31:0] s_axis_tuser;
logic s_axis_tlast;
logic s_axis_tvalid;
wire s_axis_tready;
wire [127:0] m_axis_tdata;
wire [15:0] m_axis_tkeep;
wire [9:0] m_axis_tuser;
wire m_axis_tlast;
wire m_axis_tvalid;
logic [11:0] apb_paddr;
logic apb_psel;
logic apb_penable;
logic apb_pwrite;
logic [31:0] apb_pwdata;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire irq;
wire [15:0] scan_out;

ktx dut (
  .clk(clk),
  .rst_n(rst_n),
  .pclk(pclk),
  .presetn(presetn),
  .test_mode(1'b0),
  .scan_en(1'b0),
  .scan_in(16'h0000),
  .scan_out(scan_out),
  .s_axis_tdata(s_axis_tdata),
  .s_axis_tkeep(s_axis_tkeep),
  .s_axis_tuser(s_axis_tuser),
  .s_axis_tlast(s_axis_tlast),
  .s_axis_tvalid(s_axis_tvalid),
  .s_axis_tready(s_axis_tready),
  .m_axis_tdata(m_axis_tdata),
  .m_axis_tkeep(m_axis_tkeep),
  .m_axis_tuser(m_axis_tuser),
  .m_axis_tlast(m_axis_tlast),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(1'b1),
  .apb_paddr(apb_paddr),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_pwdata(apb_pwdata),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .irq(irq)
);

// random numbers

logic [63:0] random_state;

function automatic logic [31:0] random32();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state[63:32];
endfunction

function automatic logic [255:0] random_secret();
  logic [255:0] value;
  for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
  return value;
endfunction

// failures and watchdog

int error_count;

function automatic void fail(input string message);
  error_count++;
  if (error_count <= 20) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
endfunction

function automatic void finish_run();
  if (error_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL: %0d failures", error_count);
  $finish;
endfunction

initial begin
  error_count = 0;
  forever begin
    @(posedge clk);
    if (clk_cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", RUN_LIMIT_CYCLES));
      finish_run();
    end
  end
end

// apb master

initial begin
  apb_psel = 0;
  apb_penable = 0;
  apb_pwrite = 0;
  apb_paddr = '0;
  apb_pwdata = '0;
end

// Called again as soon as it returns, it starts the next setup phase in the
// last cycle of this transfer, so the two run back to back.
task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
  int waited;
  apb_psel <= 1;
  apb_penable <= 0;
  apb_pwrite <= write;
  apb_paddr <= address;
  apb_pwdata <= wdata;
  @(posedge pclk);
  apb_penable <= 1;
  waited = 0;
  do begin
    @(posedge pclk);
    waited++;
  end while (apb_pready !== 1'b1 && waited < 16);
  if (apb_pready !== 1'b1) fail($sformatf("apb transfer to %03x got no pready", address));
  rdata = apb_prdata;
  error = apb_pslverr;
  apb_psel <= 0;
  apb_penable <= 0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit error;
  apb_transfer(1, address, data, unused, error);
  if (error) fail($sformatf("apb write of %08x to %03x ended with pslverr", data, address));
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
  bit error;
  apb_transfer(0, address, 32'h0, data, error);
  if (error) fail($sformatf("apb read of %03x ended with pslverr", address));
endtask

task automatic write_secret(input logic [255:0] secret);
  for (int i = 0; i < 8; i++) apb_write(ADDRESS_SECRET + 12'(4 * i), secret[32*i +: 32]);
endtask

task automatic write_limit(input logic [63:0] limit);
  apb_write(ADDRESS_LIMIT_LO, limit[31:0]);
  apb_write(ADDRESS_LIMIT_HI, limit[63:32]);
endtask

task automatic check_staging(input logic [255:0] secret, input logic [63:0] limit, input string step);
  logic [31:0] value;
  for (int i = 0; i < 8; i++) begin
    apb_read(ADDRESS_SECRET + 12'(4 * i), value);
    if (value != secret[32*i +: 32])
      fail($sformatf("%s: SECRET%0d reads %08x, written %08x", step, i, value, secret[32*i +: 32]));
  end
  apb_read(ADDRESS_LIMIT_LO, value);
  if (value != limit[31:0]) fail($sformatf("%s: LIMIT_LO reads %08x, written %08x", step, value, limit[31:0]));
  apb_read(ADDRESS_LIMIT_HI, value);
  if (value != limit[63:32]) fail($sformatf("%s: LIMIT_HI reads %08x, written %08x", step, value, limit[63:32]));
endtask

task automatic command(input int op, input int flow);
  apb_write(ADDRESS_CMD, 32'(op) | (32'(flow) << 8));
endtask

task automatic wait_command_idle(input string step);
  logic [31:0] status;
  longint limit;
  limit = clk_cycle + 4 * UPDATE_BOUND;
  do apb_read(ADDRESS_STATUS, status); while (status[0] && clk_cycle < limit);
  if (status[0]) fail($sformatf("%s: cmd_busy still set after %0d cycles", step, 4 * UPDATE_BOUND));
endtask

// the next install event of the flow, with every other event popped on the way
task automatic wait_install_event(input int flow, input string step);
  logic [31:0] value;
  longint limit;
  limit = clk_cycle + 4 * UPDATE_BOUND;
  forever begin
    apb_read(ADDRESS_EVENT, value);
    if (value[31] && value[8] && value[7:0] == 8'(flow)) return;
    if (clk_cycle > limit) begin
      fail($sformatf("%s: no install event for flow %0d", step, flow));
      return;
    end
  end
endtask

// interrupt

task automatic wait_irq_source(input int index, input bit level, input string step);
  logic [31:0] value;
  longint limit;
  limit = clk_cycle + 4 * UPDATE_BOUND;
  do apb_read(ADDRESS_IRQ_STATUS, value); while (value[index] != level && clk_cycle < limit);
  if (value[index] != level) fail($sformatf("%s: IRQ_STATUS reads %08x, bit %0d never became %0d", step, value, index,
                                            level));
endtask

task automatic wait_irq(input bit level, input string step);
  repeat (IRQ_LATENCY_CYCLES) @(posedge pclk);
  if (irq !== level) fail($sformatf("%s: irq is %b %0d pclk cycles after the IRQ_ENABLE write", step, irq,
                                    IRQ_LATENCY_CYCLES));
endtask

task automatic hold_irq_low(input string step);
  for (int i = 0; i < IRQ_HOLD_CYCLES; i++) begin
    @(posedge pclk);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq is %b", step, irq));
      return;
    end
  end
endtask

// enable cycle with the source high
task automatic check_irq_enable(input int index, input string step);
  logic [31:0] value;
  hold_irq_low($sformatf("%s, enable clear", step));
  apb_write(ADDRESS_IRQ_ENABLE, 32'h1 << index);
  wait_irq(1'b1, $sformatf("%s, enable set", step));
  apb_read(ADDRESS_IRQ_ENABLE, value);
  if (value != 32'h1 << index)
    fail($sformatf("%s: IRQ_ENABLE reads %08x, written %08x", step, value, 32'h1 << index));
  apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
  wait_irq(1'b0, $sformatf("%s, enable cleared again", step));
  apb_read(ADDRESS_IRQ_ENABLE, value);
  if (value != 32'h0) fail($sformatf("%s: IRQ_ENABLE reads %08x, written 0", step, value));
  hold_irq_low($sformatf("%s, enable cleared again", step));
endtask

// plaintext stream

initial begin
  s_axis_tvalid = 0;
  s_axis_tdata = '0;
  s_axis_tkeep = '0;
  s_axis_tuser = '0;
  s_axis_tlast = 0;
end

function automatic byte_string_t random_plaintext(input int length);
  byte_string_t data;
  logic [31:0] word;
  for (int i = 0; i < length; i++) begin
    if (i % 4 == 0) word = random32();
    data.push_back(word[8*(i%4) +: 8]);
  end
  return data;
endfunction

task automatic send_record(input int flow, input byte_string_t plaintext, input logic [7:0] content_type);
  int beats;
  beats = (plaintext.size() + 15) / 16;
  @(posedge clk);
  for (int b = 0; b < beats; b++) begin
    s_axis_tdata <= '0;
    s_axis_tkeep <= '0;
    for (int i = 0; i < 16 && 16 * b + i < plaintext.size(); i++) begin
      s_axis_tdata[8*i +: 8] <= plaintext[16 * b + i];
      s_axis_tkeep[i] <= 1'b1;
    end
    s_axis_tuser <= 32'(flow) | (32'(content_type) << 8) | (32'(plaintext.size()) << 16);
    s_axis_tlast <= b == beats - 1;
    s_axis_tvalid <= 1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
  end
  s_axis_tvalid <= 0;
endtask

// record stream

typedef struct {
  logic [9:0] user;
  byte_string_t bytes;
} output_record_t;

output_record_t output_records[$];
output_record_t output_current;

initial output_current.bytes = {};

always @(posedge clk)
  if (rst_n && m_axis_tvalid === 1'b1) begin
    if (output_current.bytes.size() == 0) output_current.user = m_axis_tuser;
    for (int i = 0; i < 16; i++) if (m_axis_tkeep[i]) output_current.bytes.push_back(m_axis_tdata[8*i +: 8]);
    if (m_axis_tlast) begin
      output_records.push_back(output_current);
      output_current.bytes = {};
    end
  end

task automatic check_record(input int flow, input byte_string_t plaintext, input logic [255:0] secret,
                            input logic [63:0] sequence_number, input string step, output int generation);
  byte_string_t expected;
  output_record_t record;
  longint limit;
  limit = clk_cycle + 4000;
  while (output_records.size() == 0 && clk_cycle < limit) @(posedge clk);
  generation = -1;
  if (output_records.size() == 0) begin
    fail($sformatf("%s: no output record", step));
    return;
  end
  record = output_records.pop_front();
  generation = int'(record.user[8]);
  expected = seal_record(traffic_key(secret), traffic_iv(secret), sequence_number, 8'd23, plaintext);
  if (record.user[7:0] != 8'(flow) || record.user[9] || record.bytes != expected)
    fail($sformatf("%s: record of %0d bytes, tuser %03x, does not match the keys of secret %064x at sequence %0d",
                   step, plaintext.size(), record.user, secret, sequence_number));
endtask

task automatic expect_record(input int flow, input int length, input logic [255:0] secret,
                             input logic [63:0] sequence_number, input string step, output int generation);
  byte_string_t plaintext;
  plaintext = random_plaintext(length);
  send_record(flow, plaintext, 8'd23);
  check_record(flow, plaintext, secret, sequence_number, step, generation);
endtask

// Records from sequence 1 on, with time for a derivation after each one,
// until the one after sequence limit - 1 switches to the next secret.
task automatic expect_limit(input logic [255:0] secret, input int limit, inout int previous, input string step);
  int generation;
  for (int i = 1; i < limit; i++) begin
    expect_record(FLOW, 16 + i, secret, 64'(i), $sformatf("%s, sequence %0d", step, i), generation);
    if (generation != previous) fail($sformatf("%s: record at sequence %0d switched generation", step, i));
    repeat (2 * UPDATE_BOUND) @(posedge clk);
  end
  expect_record(FLOW, 30, next_secret(secret), 0, $sformatf("%s, record after sequence %0d", step, limit - 1),
                generation);
  if (generation == previous) fail($sformatf("%s: record after sequence %0d did not switch generation", step,
                                             limit - 1));
  previous = generation;
endtask

// main

initial begin
  logic [255:0] secret_first, secret_install, secret_busy;
  logic [63:0] limit_install, limit_busy;
  logic [31:0] status;
  byte_string_t plaintext;
  bit error, command_error;
  int seed, generation, previous;
  rst_n = 0;
  presetn = 0;
  seed = 1;
  void'($value$plusargs("seed=%d", seed));
  random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
  build_sbox();
  repeat (RESET_CYCLES + 2) @(posedge pclk);
  rst_n = 1;
  presetn = 1;
  repeat (40) @(posedge clk);
  repeat (4) @(posedge pclk);

  secret_first = random_secret();
  secret_install = random_secret();
  secret_busy = random_secret();
  limit_install = 64'h0000_0001_0000_0000 | 64'(random32());
  limit_busy = 64'd3;

  // interrupt enables after reset
  apb_read(ADDRESS_IRQ_ENABLE, status);
  if (status != 32'h0) fail($sformatf("IRQ_ENABLE reads %08x after reset", status));
  apb_read(ADDRESS_IRQ_STATUS, status);
  if (status != 32'h0 || irq !== 1'b0) fail($sformatf("IRQ_STATUS reads %08x and irq is %b after reset", status, irq));

  // error source from a record on a flow never installed
  send_record(DROPPED_FLOW, random_plaintext(16), 8'd23);
  wait_irq_source(1, 1, "dropped record");
  check_irq_enable(1, "dropped record");
  command(OP_CLEAR_ERRORS, 0);
  wait_command_idle("CLEAR_ERRORS");
  wait_irq_source(1, 0, "CLEAR_ERRORS");

  // event source from an install event left in the queue
  write_secret(random_secret());
  command(OP_INSTALL, INTERRUPT_FLOW);
  wait_command_idle("INSTALL for the event source");
  wait_irq_source(0, 1, "install event");
  check_irq_enable(0, "install event");

  // event_lost source from an APB reset with the install event still queued
  @(negedge pclk);
  presetn = 0;
  repeat (RESET_CYCLES + 2) @(posedge pclk);
  presetn = 1;
  repeat (4) @(posedge pclk);
  wait_irq_source(2, 1, "APB reset with an event queued");
  check_irq_enable(2, "APB reset with an event queued");
  apb_write(ADDRESS_STATUS_CLEAR, 32'h4);
  wait_irq_source(2, 0, "event_lost cleared");

  // flow up on its first secret
  write_secret(secret_first);
  command(OP_INSTALL, FLOW);
  wait_command_idle("first INSTALL");
  wait_install_event(FLOW, "first INSTALL");
  write_secret(secret_install);
  write_limit(limit_install);

  // The first record starts a derivation, and an INSTALL waits for it to
  // end, so cmd_busy stays set while the staging registers are written again.
  plaintext = random_plaintext(37);
  send_record(FLOW, plaintext, 8'd23);
  repeat (40) @(posedge clk);
  command(OP_INSTALL, FLOW);
  write_secret(secret_busy);
  write_limit(limit_busy);
  apb_read(ADDRESS_STATUS, status);
  if (!status[0])
    fail($sformatf("STATUS is %08x after the staging writes, so they did not meet the INSTALL in flight", status));
  check_staging(secret_busy, limit_busy, "written while cmd_busy was set");
  check_record(FLOW, plaintext, secret_first, 0, "first record", previous);

  // the command in flight keeps the values of its CMD write
  wait_command_idle("INSTALL in flight");
  wait_install_event(FLOW, "INSTALL in flight");
  expect_record(FLOW, 50, secret_install, 0, "record after the INSTALL in flight", generation);
  if (generation == previous) fail("record after the INSTALL in flight did not switch generation");
  previous = generation;
  check_staging(secret_busy, limit_busy, "after the INSTALL in flight");

  // the next commands take the values written while busy
  command(OP_INSTALL, FLOW);
  wait_command_idle("next INSTALL");
  wait_install_event(FLOW, "next INSTALL");
  expect_record(FLOW, 20, secret_busy, 0, "record after the next INSTALL", generation);
  if (generation == previous) fail("record after the next INSTALL did not switch generation");
  previous = generation;
  command(OP_SET_LIMIT, 0);
  wait_command_idle("SET_LIMIT");

  // a limit of 3 requests an update at sequence 2
  expect_limit(secret_busy, 3, previous, "limit written while cmd_busy was set");

  // A SET_LIMIT is taken within a few pclk cycles, so the only limit write
  // that meets it is the transfer right after its CMD write. STATUS reads
  // cmd_busy set in that slot, and the command keeps the limit of 2.
  write_limit(64'd2);
  apb_transfer(1, ADDRESS_CMD, 32'(OP_SET_LIMIT), status, command_error);
  apb_transfer(0, ADDRESS_STATUS, 32'h0, status, error);
  if (command_error || error || !status[0])
    fail($sformatf("STATUS reads %08x in the transfer after a SET_LIMIT, so a limit write there would not meet it",
                   status));
  wait_command_idle("first SET_LIMIT of 2");
  apb_transfer(1, ADDRESS_CMD, 32'(OP_SET_LIMIT), status, command_error);
  apb_transfer(1, ADDRESS_LIMIT_LO, 32'd3, status, error);
  if (command_error || error) fail("SET_LIMIT or the LIMIT_LO write right after it ended with pslverr");
  wait_command_idle("SET_LIMIT in flight");
  check_staging(secret_busy, 64'd3, "LIMIT_LO written right after a SET_LIMIT");
  expect_limit(next_secret(secret_busy), 2, previous, "SET_LIMIT in flight");
  finish_run();
end

endmodule
