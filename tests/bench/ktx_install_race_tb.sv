`timescale 1ns/1ps

module ktx_install_race_tb;

`include "ktx_crypto.svh"

localparam logic [11:0] ADDRESS_CMD = 12'h010;
localparam logic [11:0] ADDRESS_STATUS = 12'h014;
localparam logic [11:0] ADDRESS_SECRET = 12'h020;
localparam logic [11:0] ADDRESS_EVENT = 12'h050;
localparam logic [11:0] ADDRESS_ERR_STATUS = 12'h060;
localparam logic [11:0] ADDRESS_ERR_DROP = 12'h064;

localparam int OP_INSTALL = 1;
localparam int FLOW = 77;
localparam longint PCLK_FIRST_EDGE_PS = 8300;
localparam longint PCLK_PERIOD_PS = 10000;
localparam longint RUN_LIMIT_CYCLES = 400000;
localparam int UPDATE_BOUND = 1400;

// offsets of the INSTALL from the end of the derivation, in core cycles
localparam int OFFSET_FIRST = -2;
localparam int OFFSET_LAST = 5;
localparam int OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;

// clocks and resets

real clk_period_ns;
longint clk_half_ps;
logic clk;
logic pclk;
logic rst_n;
logic presetn;
longint clk_cycle;
longint pclk_cycle;

initial begin
  clk_period_ns = 0.914285;
  void'($value$plusargs("period_ns=%f", clk_period_ns));
  clk_half_ps = longint'(clk_period_ns * 500.0);
  clk = 0;
  forever #(clk_half_ps / 1000.0) clk = !clk;
end

initial begin
  pclk = 0;
  #((PCLK_FIRST_EDGE_PS - PCLK_PERIOD_PS / 2) / 1000.0);
  forever #(PCLK_PERIOD_PS / 2000.0) pclk = !pclk;
end

initial begin
  clk_cycle = 0;
  pclk_cycle = 0;
end

always @(posedge clk) clk_cycle <= clk_cycle + 1;
always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

// clk edges before the pclk edge that reads pclk_edge as pclk_cycle; -1 where the two edges meet
function automatic longint clk_cycle_at_pclk(input longint pclk_edge);
  longint time_ps;
  time_ps = PCLK_FIRST_EDGE_PS + PCLK_PERIOD_PS * pclk_edge;
  if ((time_ps + clk_half_ps) % (2 * clk_half_ps) == 0) return -1;
  return (time_ps + clk_half_ps) / (2 * clk_half_ps);
endfunction

// core cycles in the pclk cycle that ends at the edge
function automatic int pclk_edge_class(input longint pclk_edge);
  return int'(clk_cycle_at_pclk(pclk_edge) - clk_cycle_at_pclk(pclk_edge - 1));
endfunction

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
logic m_axis_tready;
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
  .m_axis_tready(m_axis_tready),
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

// failures and the end of the run

int error_count;
bit started;

function automatic void fail(input string message);
  error_count++;
  if (error_count <= 20) $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, clk_cycle, message);
endfunction

function automatic void finish_run();
  if (error_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL: %0d failures", error_count);
  $finish;
endfunction

initial begin
  @(posedge clk);
  forever begin
    @(posedge clk);
    if (clk_cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", RUN_LIMIT_CYCLES));
      finish_run();
    end
  end
end

// the clocks must fall where the planner puts them
always @(posedge pclk)
  if (started && clk_cycle != clk_cycle_at_pclk(pclk_cycle))
    fail($sformatf("pclk edge %0d came after %0d clk edges, the plan has %0d", pclk_cycle, clk_cycle,
                   clk_cycle_at_pclk(pclk_cycle)));

// flow model, by the flag writer table of the specification

typedef struct {
  bit valid;
  bit live;
  bit next_ready;
  int pending;
  bit job;
  logic [63:0] sequence_number;
  logic [255:0] secret [2];
  logic [255:0] job_secret;
} flow_model_t;

typedef struct {
  bit dropped;
  bit generation;
  logic [63:0] sequence_number;
  logic [255:0] secret;
} outcome_t;

flow_model_t model;
int expected_events[$];

function automatic outcome_t model_record(ref flow_model_t state, input bit update);
  outcome_t outcome;
  bit switch_now;
  outcome = '{default: '0};
  if (!state.valid) begin
    outcome.dropped = 1;
    return outcome;
  end
  // a record that finds a request pending waits for the next generation, so callers end the derivation first
  if (state.pending != 0 && !state.next_ready) fail("model: a record start that waits for its keys");
  switch_now = state.pending != 0 && state.next_ready;
  outcome.generation = state.live ^ switch_now;
  outcome.sequence_number = switch_now ? 64'd0 : state.sequence_number;
  outcome.secret = state.secret[outcome.generation];
  state.sequence_number = outcome.sequence_number + 1;
  state.pending = state.pending - int'(switch_now) + int'(update);
  if (state.pending > 3) state.pending = 3;
  if (switch_now) begin
    state.live = outcome.generation;
    state.next_ready = 0;
    if (!state.job) begin
      state.job = 1;
      state.job_secret = next_secret(state.secret[outcome.generation]);
    end
  end
  return outcome;
endfunction

function automatic void model_derive_done(ref flow_model_t state);
  if (!state.job) fail("model: a derivation ended with no job");
  state.secret[!state.live] = state.job_secret;
  state.next_ready = 1;
  state.job = 0;
endfunction

// the install waits for an active job, so the bench calls this after its end
function automatic void model_install(ref flow_model_t state, input logic [255:0] secret);
  state.valid = 0;
  state.pending = 0;
  state.next_ready = 0;
  state.job = 1;
  state.job_secret = secret;
endfunction

function automatic void model_install_done(ref flow_model_t state);
  state.secret[!state.live] = state.job_secret;
  state.valid = 1;
  state.next_ready = 1;
  state.pending = 1;
  state.job = 0;
endfunction

function automatic void derive_done();
  model_derive_done(model);
  expected_events.push_back(0);
endfunction

function automatic void install_done();
  model_install_done(model);
  expected_events.push_back(1);
endfunction

// stream driver: each record is one beat, presented so that it can be accepted at its planned cycle

class sent_record;
  int id;
  int length;
  bit update;
  logic [7:0] content_type;
  byte_string_t plaintext;
  logic [127:0] data;
  longint planned;
  longint accepted;
  longint output_start;
  outcome_t allowed [$];
  bit dropped;
  outcome_t result;
endclass

sent_record drive_queue[$];
sent_record output_queue[$];
bit presenting;
int next_record_id;
int next_length;
int expected_drop_count;

initial begin
  s_axis_tvalid = 0;
  s_axis_tdata = '0;
  s_axis_tkeep = '0;
  s_axis_tuser = '0;
  s_axis_tlast = 0;
  m_axis_tready = 0;
  presenting = 0;
  next_record_id = 1;
  next_length = 1;
  expected_drop_count = 0;
end

always @(posedge clk) begin
  if (s_axis_tvalid && s_axis_tready && presenting) begin
    drive_queue[0].accepted = clk_cycle;
    output_queue.push_back(drive_queue.pop_front());
    presenting = 0;
  end
  if (!presenting && drive_queue.size() > 0 && drive_queue[0].planned <= clk_cycle + 1) begin
    s_axis_tvalid <= 1;
    s_axis_tdata <= drive_queue[0].data;
    s_axis_tkeep <= 16'((32'd1 << drive_queue[0].length) - 1);
    s_axis_tuser <= FLOW | (32'(drive_queue[0].content_type) << 8) | (32'(drive_queue[0].length) << 16)
                    | (32'(drive_queue[0].update) << 31);
    s_axis_tlast <= 1;
    presenting = 1;
  end else if (!presenting) begin
    s_axis_tvalid <= 0;
  end
end

// Lengths rotate through 1 to 16, so that a record that may be dropped is
// never mistaken for the next one.
function automatic sent_record send_at(input longint planned, input bit update, input outcome_t allowed [$],
                                       input logic [7:0] content_type = 8'd23);
  sent_record record;
  record = new;
  record.id = next_record_id++;
  record.length = next_length;
  next_length = next_length % 16 + 1;
  record.update = update;
  record.content_type = content_type;
  record.planned = planned;
  record.accepted = -1;
  record.allowed = allowed;
  for (int i = 0; i < 4; i++) record.data[32*i +: 32] = random32();
  for (int i = record.length; i < 16; i++) record.data[8*i +: 8] = 8'h00;
  for (int i = 0; i < record.length; i++) record.plaintext.push_back(record.data[8*i +: 8]);
  drive_queue.push_back(record);
  return record;
endfunction

// a record whose outcome the model gives alone
function automatic sent_record send_expected(input longint planned, input bit update,
                                             input logic [7:0] content_type = 8'd23);
  outcome_t allowed [$];
  allowed.push_back(model_record(model, update));
  if (allowed[0].dropped) expected_drop_count++;
  return send_at(planned, update, allowed, content_type);
endfunction

// output records

byte_string_t output_bytes;
logic [9:0] output_user;
longint output_first_cycle;
longint last_output_cycle;
int records_checked;

initial begin
  last_output_cycle = 0;
  records_checked = 0;
end

function automatic bit allows_drop(input sent_record record);
  foreach (record.allowed[i]) if (record.allowed[i].dropped) return 1;
  return 0;
endfunction

function automatic void resolve_drop(input sent_record record);
  if (!allows_drop(record)) begin
    fail($sformatf("record %0d (%0d bytes, accepted at cycle %0d) left no output", record.id, record.length,
                   record.accepted));
  end
  record.dropped = 1;
  record.result = '{dropped: 1, default: '0};
endfunction

function automatic void finish_output_record();
  sent_record record;
  int length_field;
  bit matched;
  byte_string_t expected;
  length_field = {output_bytes[3], output_bytes[4]};
  while (output_queue.size() > 0 && output_queue[0].length + 17 != length_field && allows_drop(output_queue[0]))
    resolve_drop(output_queue.pop_front());
  if (output_queue.size() == 0) begin
    fail($sformatf("output record with length field %0d matches no record sent", length_field));
    return;
  end
  record = output_queue.pop_front();
  matched = 0;
  foreach (record.allowed[i]) begin
    if (matched || record.allowed[i].dropped || record.allowed[i].generation != output_user[8]) continue;
    expected = seal_record(traffic_key(record.allowed[i].secret), traffic_iv(record.allowed[i].secret),
                           record.allowed[i].sequence_number, record.content_type, record.plaintext);
    if (expected == output_bytes && output_user[7:0] == FLOW && !output_user[9]) begin
      matched = 1;
      record.result = record.allowed[i];
    end
  end
  if (!matched) begin
    string allowed_text;
    allowed_text = "";
    foreach (record.allowed[i])
      allowed_text = {allowed_text, record.allowed[i].dropped ? " dropped" :
                      $sformatf(" generation %0d sequence %0d", record.allowed[i].generation,
                                record.allowed[i].sequence_number)};
    fail($sformatf("record %0d (%0d bytes, accepted at cycle %0d) came out on generation %0d with tuser %03x and does not match:%s",
                   record.id, record.length, record.accepted, output_user[8], output_user, allowed_text));
  end
  record.dropped = 0;
  record.output_start = output_first_cycle;
  records_checked++;
endfunction

always @(posedge clk) begin
  if (started && rst_n && $isunknown({s_axis_tready, m_axis_tvalid}))
    fail("s_axis_tready or m_axis_tvalid unknown");
  if (started && m_axis_tvalid === 1'b1 && m_axis_tready) begin
    if (output_bytes.size() == 0) begin
      output_user = m_axis_tuser;
      output_first_cycle = clk_cycle;
    end
    else if (m_axis_tuser[8:0] != output_user[8:0]) fail("m_axis_tuser changed within a record");
    if (!m_axis_tlast && m_axis_tuser[9]) fail("m_axis_tuser[9] set before the last beat");
    for (int i = 0; i < 16; i++) if (m_axis_tkeep[i]) output_bytes.push_back(m_axis_tdata[8*i +: 8]);
    if (m_axis_tlast) begin
      output_user[9] = m_axis_tuser[9];
      if (output_bytes.size() < 5) fail("output record shorter than its header");
      else finish_output_record();
      output_bytes = {};
    end
    last_output_cycle = clk_cycle;
  end
end

// Dropped records leave nothing at the ports, so the outputs must have
// stayed quiet for longer than a one-beat record takes, and a record may wait
// for a derivation before it starts.
task automatic settle_outputs();
  longint limit;
  limit = clk_cycle + 20000;
  while (drive_queue.size() > 0 || clk_cycle - last_output_cycle < 300
         || (output_queue.size() > 0 && clk_cycle - output_queue[$].accepted < UPDATE_BOUND)) begin
    @(posedge clk);
    if (clk_cycle > limit) begin
      fail("records still in flight after 20,000 cycles");
      return;
    end
  end
  while (output_queue.size() > 0) resolve_drop(output_queue.pop_front());
endtask

// apb master

initial begin
  apb_psel = 0;
  apb_penable = 0;
  apb_pwrite = 0;
  apb_paddr = '0;
  apb_pwdata = '0;
end

// starts at the pclk edge the caller stands on; returns at the completing edge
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
  forever begin
    @(posedge pclk);
    if (apb_pready === 1'b1) break;
    waited++;
    if (waited > 16) begin
      fail($sformatf("apb transfer to %03x got no pready", address));
      break;
    end
  end
  rdata = apb_prdata;
  error = apb_pslverr;
  apb_psel <= 0;
  apb_penable <= 0;
endtask

task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit error;
  @(posedge pclk);
  apb_transfer(1, address, data, unused, error);
  if (error) fail($sformatf("apb write of %08x to %03x ended with pslverr", data, address));
endtask

task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] data);
  bit error;
  @(posedge pclk);
  apb_transfer(0, address, 32'h0, data, error);
  if (error) fail($sformatf("apb read of %03x ended with pslverr", address));
endtask

task automatic write_secret(input logic [255:0] secret);
  for (int i = 0; i < 8; i++) apb_write_ok(ADDRESS_SECRET + 12'(4 * i), secret[32*i +: 32]);
endtask

// The CMD write completes at pclk edge `write_edge`, and clk_cycle read
// there is the cycle of the write.
task automatic install_at_edge(input longint write_edge, output longint write_cycle);
  logic [31:0] unused;
  bit error;
  if (pclk_cycle > write_edge - 3) fail($sformatf("pclk edge %0d planned too late", write_edge));
  do @(posedge pclk); while (pclk_cycle != write_edge - 3);
  apb_transfer(1, ADDRESS_CMD, 32'(OP_INSTALL) | (32'(FLOW) << 8), unused, error);
  write_cycle = clk_cycle;
  if (pclk_cycle != write_edge) fail($sformatf("CMD write completed at pclk edge %0d, planned %0d", pclk_cycle, write_edge));
  if (error) fail("INSTALL refused");
endtask

task automatic wait_command_idle();
  logic [31:0] status;
  longint limit;
  limit = clk_cycle + 20000;
  forever begin
    apb_read_ok(ADDRESS_STATUS, status);
    if (!status[0]) break;
    if (clk_cycle > limit) begin
      fail("STATUS.cmd_busy stayed set for 20,000 cycles");
      break;
    end
  end
endtask

task automatic install_now(input logic [255:0] secret);
  write_secret(secret);
  apb_write_ok(ADDRESS_CMD, 32'(OP_INSTALL) | (32'(FLOW) << 8));
  wait_command_idle();
  model_install(model, secret);
endtask

// Reads EVENT until every event the model expects has come, in order.
task automatic drain_events();
  logic [31:0] data;
  longint limit;
  limit = clk_cycle + 4 * UPDATE_BOUND + 2000;
  while (expected_events.size() > 0) begin
    apb_read_ok(ADDRESS_EVENT, data);
    if (data[31]) begin
      if (data[30:9] != 0 || data[7:0] != FLOW || data[8] != expected_events[0][0])
        fail($sformatf("EVENT %08x, expected kind %0d of flow %0d", data, expected_events[0], FLOW));
      void'(expected_events.pop_front());
    end else if (data != 0) begin
      fail($sformatf("empty EVENT read returned %08x", data));
    end
    if (clk_cycle > limit) begin
      fail($sformatf("%0d completion events missing", expected_events.size()));
      expected_events = {};
    end
  end
  apb_read_ok(ADDRESS_EVENT, data);
  if (data != 0) fail($sformatf("EVENT %08x beyond the expected ones", data));
endtask

task automatic check_status_and_errors();
  logic [31:0] value;
  apb_read_ok(ADDRESS_STATUS, value);
  if (value != 32'h0) fail($sformatf("STATUS is %08x with no command or event waiting", value));
  apb_read_ok(ADDRESS_ERR_DROP, value);
  if (value[15:0] != 16'(expected_drop_count) || (expected_drop_count > 0 && value[23:16] != FLOW))
    fail($sformatf("ERR_DROP is %08x, expected count %0d of flow %0d", value, expected_drop_count, FLOW));
  apb_read_ok(ADDRESS_ERR_STATUS, value);
  if (value[2:0] != {2'b00, expected_drop_count > 0})
    fail($sformatf("ERR_STATUS is %08x, expected drop %0d", value, expected_drop_count > 0));
endtask

// A record that switches starts a derivation, and the flow is left with
// next_ready set and nothing pending.
task automatic settle_flow();
  sent_record record;
  if (model.job) begin
    fail("settle_flow called with a job running");
    return;
  end
  drain_events();
  if (model.pending != 0) begin
    record = send_expected(clk_cycle + 2, 0);
    settle_outputs();
    derive_done();
    drain_events();
  end
  if (!model.valid || !model.next_ready || model.pending != 0 || model.job) fail("flow not settled");
endtask

// measurements

longint derivation_cycles;
longint latency_by_class [int];

// A record with a request, then a second one that switches and requests
// again (first beat at t0), start a derivation. A probe accepted at t0 + gap
// always switches, waiting for the derivation if it has not ended. Its first
// output beat, less the latency of a probe that does not wait, gives the
// first cycle at which a probe would have started without waiting.
task automatic derivation_probe(input longint gap, output longint ready_at, output longint latency);
  sent_record start, probe;
  flow_model_t ended;
  outcome_t allowed [$];
  longint t0;
  t0 = clk_cycle + 20;
  void'(send_expected(t0 - 8, 1, 8'd22));
  start = send_expected(t0, 1, 8'd22);
  ended = model;
  model_derive_done(ended);
  allowed.push_back(model_record(ended, 0));
  probe = send_at(t0 + gap, 0, allowed);
  settle_outputs();
  if (start.accepted != t0 || probe.accepted != t0 + gap)
    fail($sformatf("derivation probe accepted at %0d and %0d, planned %0d and %0d", start.accepted,
                   probe.accepted, t0, t0 + gap));
  if (probe.dropped || probe.result.generation == start.result.generation)
    fail($sformatf("the probe %0d cycles after the derivation start did not switch", gap));
  latency = probe.output_start - probe.accepted;
  ready_at = probe.output_start - t0;
  derive_done();
  void'(model_record(model, 0));
  derive_done();
  settle_flow();
endtask

// An INSTALL whose write completes at a pclk edge of the class, and a probe
// accepted `gap` cycles after that edge. The probe is dropped exactly when
// the install has acted before its record start.
task automatic latency_probe(input int class_cycles, input longint gap, output bit dropped);
  sent_record probe;
  flow_model_t waiting, installed;
  outcome_t allowed [$];
  logic [255:0] secret;
  longint write_edge, write_cycle, planned;
  secret = random_secret();
  write_secret(secret);
  write_edge = edge_of_class(class_cycles, clk_cycle + 100 + (gap < 0 ? -gap : 0));
  planned = clk_cycle_at_pclk(write_edge) + gap;
  waiting = model;
  installed = model;
  model_install(installed, secret);
  allowed.push_back(model_record(waiting, 0));
  allowed.push_back(model_record(installed, 0));
  probe = send_at(planned, 0, allowed);
  install_at_edge(write_edge, write_cycle);
  wait_command_idle();
  settle_outputs();
  if (probe.accepted != planned)
    fail($sformatf("latency probe accepted at %0d, planned %0d", probe.accepted, planned));
  dropped = probe.dropped;
  if (dropped) begin
    model_install(model, secret);
    void'(model_record(model, 0));
    expected_drop_count++;
  end else begin
    void'(model_record(model, 0));
    model_install(model, secret);
  end
  install_done();
  drain_events();
  settle_flow();
endtask

// the first pclk edge of the class that comes after clk cycle `earliest`
function automatic longint edge_of_class(input int class_cycles, input longint earliest);
  longint write_edge;
  write_edge = pclk_cycle + 4;
  while (pclk_edge_class(write_edge) != class_cycles || clk_cycle_at_pclk(write_edge) < earliest
         || clk_cycle_at_pclk(write_edge - 1) < 0) write_edge++;
  return write_edge;
endfunction

// A probe long after the derivation's end gives the latency of a probe that
// does not wait; a probe 100 cycles after its start waits, and starts at the
// end. Probes just before and at that end must show the same latency and
// the waiting one respectively.
task automatic measure_derivation();
  longint late_output, early_output, latency, waiting_latency, end_output, edge_latency;
  derivation_probe(UPDATE_BOUND, late_output, latency);
  derivation_probe(100, early_output, waiting_latency);
  derivation_cycles = early_output - latency;
  if (derivation_cycles <= 100 || derivation_cycles >= UPDATE_BOUND)
    fail($sformatf("derivation of %0d cycles measured", derivation_cycles));
  derivation_probe(derivation_cycles, end_output, edge_latency);
  if (edge_latency != latency)
    fail($sformatf("a probe at the derivation's end took %0d cycles to its output, one without a wait %0d",
                   edge_latency, latency));
  derivation_probe(derivation_cycles - 1, end_output, edge_latency);
  if (edge_latency == latency)
    fail($sformatf("a probe one cycle before the derivation's end did not wait (%0d cycles)", edge_latency));
  $display("derivation: a record accepted %0d cycles after the first beat of the record that starts it starts without waiting, one at %0d waits",
           derivation_cycles, derivation_cycles - 1);
endtask

task automatic measure_latency(input int class_cycles, input longint low_start, input longint high_start);
  longint low, high, middle;
  bit dropped;
  low = low_start;
  high = high_start;
  latency_probe(class_cycles, low, dropped);
  if (dropped) fail($sformatf("a probe %0d cycles after the CMD write was already dropped", low));
  latency_probe(class_cycles, high, dropped);
  if (!dropped) fail($sformatf("a probe %0d cycles after the CMD write was not dropped", high));
  while (high - low > 1) begin
    middle = (low + high) / 2;
    latency_probe(class_cycles, middle, dropped);
    if (dropped) high = middle;
    else low = middle;
  end
  latency_by_class[class_cycles] = high;
  $display("command latency, pclk class %0d: a record accepted %0d cycles from the edge that completes the CMD write is dropped, one at %0d is not",
           class_cycles, high, low);
endtask

// the race

// trials by pclk class (fewer or more clk edges in a pclk cycle) and offset reached
int reached [2][OFFSETS];
int trials;

task automatic install_race(input int class_index, input int class_cycles, input int offset);
  sent_record start, dropped_record;
  sent_record records [$];
  logic [255:0] secret;
  longint write_edge, write_cycle, t0, achieved;
  secret = random_secret();
  write_secret(secret);

  // the write lands where the measured latency puts it against the end of the derivation
  write_edge = edge_of_class(class_cycles, clk_cycle + derivation_cycles + offset - latency_by_class[class_cycles] + 40);
  t0 = clk_cycle_at_pclk(write_edge) + latency_by_class[class_cycles] - derivation_cycles - offset;
  if (t0 < clk_cycle + 20) fail("race planned too late");
  void'(send_expected(t0 - 8, 1, 8'd22));
  start = send_expected(t0, 1, 8'd22);
  install_at_edge(write_edge, write_cycle);
  achieved = write_cycle + latency_by_class[class_cycles] - start.accepted - derivation_cycles;
  trials++;
  if (achieved >= OFFSET_FIRST && achieved <= OFFSET_LAST) reached[class_index][achieved - OFFSET_FIRST]++;
  $display("install race: pclk class %0d, offset %0d planned, %0d reached (write at cycle %0d, derivation from %0d)",
           class_cycles, offset, achieved, write_cycle, start.accepted);
  if (achieved != offset) fail($sformatf("install race reached offset %0d, planned %0d", achieved, offset));

  // the install waits for the derivation or follows it, and its records are dropped until its event
  derive_done();
  model_install(model, secret);
  wait_command_idle();
  dropped_record = send_expected(clk_cycle + 2, 0);
  settle_outputs();
  if (!dropped_record.dropped) fail("a record between the INSTALL and its event was not dropped");
  install_done();
  drain_events();

  // the installed keys at sequence 0, then a switch to the secret derived from them
  records.push_back(send_expected(clk_cycle + 2, 0));
  records.push_back(send_expected(clk_cycle + 6, 1, 8'd22));
  settle_outputs();
  derive_done();
  drain_events();
  records.push_back(send_expected(clk_cycle + 2, 0));
  settle_outputs();
  derive_done();
  settle_flow();
  if (records[0].result.sequence_number != 0 || records[0].result.secret != secret)
    fail("the first record after the install did not use the installed keys at sequence 0");
  if (records[2].result.secret != next_secret(secret) || records[2].result.sequence_number != 0)
    fail("the switch after the install did not use the secret derived from the installed one");
  check_status_and_errors();
endtask

// main

initial begin
  int seed;
  started = 0;
  error_count = 0;
  trials = 0;
  for (int c = 0; c < 2; c++)
    for (int i = 0; i < OFFSETS; i++) reached[c][i] = 0;
  rst_n = 0;
  presetn = 0;
  seed = 1;
  void'($value$plusargs("seed=%d", seed));
  random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
  model.valid = 0;
  model.live = 0;
  model.next_ready = 0;
  model.pending = 0;
  model.job = 0;
  model.sequence_number = 0;
  model.secret[0] = '0;
  model.secret[1] = '0;
  model.job_secret = '0;
  expected_events = {};
  build_sbox();

  repeat (6) @(posedge pclk);
  presetn = 1;
  rst_n = 1;
  repeat (40) @(posedge clk);
  repeat (4) @(posedge pclk);
  m_axis_tready <= 1;
  started = 1;

  $display("clk period %0d ps, pclk period %0d ps", 2 * clk_half_ps, PCLK_PERIOD_PS);
  install_now(random_secret());
  install_done();
  drain_events();
  void'(send_expected(clk_cycle + 2, 0));
  settle_outputs();
  derive_done();
  settle_flow();

  measure_derivation();
  begin
    int classes [$];
    int class_low, class_high;
    class_low = int'(PCLK_PERIOD_PS / (2 * clk_half_ps));
    class_high = class_low + 1;
    classes = '{class_low, class_high};
    measure_latency(class_low, -40, 60);
    measure_latency(class_high, latency_by_class[class_low] - 4, latency_by_class[class_low] + 4);
    foreach (classes[c])
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) install_race(c, classes[c], offset);

    // every offset at each class, and the two at the end of the derivation in particular
    for (int c = 0; c < 2; c++)
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        $display("install race: pclk class %0d, offset %0d reached %0d times", classes[c], offset,
                 reached[c][offset - OFFSET_FIRST]);
        if (reached[c][offset - OFFSET_FIRST] == 0)
          fail($sformatf("no INSTALL reached offset %0d at pclk class %0d", offset, classes[c]));
      end
  end
  $display("install race: %0d trials, offset 0 reached %0d times, offset +1 reached %0d times", trials,
           reached[0][-OFFSET_FIRST] + reached[1][-OFFSET_FIRST], reached[0][1 - OFFSET_FIRST] + reached[1][1 - OFFSET_FIRST]);
  if (reached[0][-OFFSET_FIRST] + reached[1][-OFFSET_FIRST] == 0)
    fail("no INSTALL reached offset 0 from the end of a derivation");
  if (reached[0][1 - OFFSET_FIRST] + reached[1][1 - OFFSET_FIRST] == 0)
    fail("no INSTALL reached offset +1 from the end of a derivation");
  $display("records checked %0d, dropped %0d", records_checked, expected_drop_count);
  finish_run();
end

endmodule
