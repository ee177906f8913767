`timescale 1ns/1ps

module ktx_ordering_tb;

`include "ktx_crypto.svh"

localparam logic [11:0] ADDRESS_CMD = 12'h010;
localparam logic [11:0] ADDRESS_STATUS = 12'h014;
localparam logic [11:0] ADDRESS_SECRET = 12'h020;
localparam logic [11:0] ADDRESS_LIMIT_LO = 12'h040;
localparam logic [11:0] ADDRESS_LIMIT_HI = 12'h044;
localparam logic [11:0] ADDRESS_EVENT = 12'h050;
localparam logic [11:0] ADDRESS_ERR_STATUS = 12'h060;
localparam logic [11:0] ADDRESS_ERR_DROP = 12'h064;
localparam logic [11:0] ADDRESS_ERR_MALFORMED = 12'h068;

localparam int OP_INSTALL = 1;
localparam int OP_RETIRE = 2;
localparam int OP_SET_LIMIT = 3;
localparam int OP_CLEAR_ERRORS = 4;
localparam int KIND_DERIVE = 0;
localparam int KIND_INSTALL = 1;

// one flow per case, so that a failed case leaves the next one clean
localparam int FLOW_KEY_UPDATE = 11;
localparam int FLOW_LIMIT = 12;
localparam int FLOW_EARLY_END = 21;
localparam int FLOW_FULL_SIZE = 26;
localparam int FLOW_LATE_LIMIT = 31;
localparam int FLOW_OTHER = 32;
localparam int FLOW_STALLED = 41;
localparam int FLOW_STALLED_OTHER = 42;
localparam int FLOW_REPLACED = 43;
localparam int FLOW_REPLACED_OTHER = 44;

localparam int UPDATE_BOUND = 1400;
localparam int EVENT_WAIT = 7000;
localparam int DERIVATION_MINIMUM = 600;
localparam int LIMIT_COMMAND_DELAY = 860;
localparam int INSTALL_COMMAND_DELAY = 800;
localparam int READY_DELAY = 200;
localparam longint RUN_LIMIT_CYCLES = 300000;
localparam real PCLK_PERIOD_NS = 10.0;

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

// failures and watchdog

int error_count;
string current_case;
bit started;

function automatic void fail(input string message);
  error_count++;
  if (error_count <= 100)
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s: %s", $realtime, clk_cycle, current_case, message);
endfunction

function automatic void finish_run();
  if (error_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL: %0d failures", error_count);
  $finish;
endfunction

initial begin
  error_count = 0;
  current_case = "setup";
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

task automatic command(input int op, input int flow);
  apb_write(ADDRESS_CMD, 32'(op) | (32'(flow) << 8));
endtask

task automatic wait_command_idle();
  logic [31:0] status;
  longint limit;
  limit = clk_cycle + 4 * UPDATE_BOUND;
  do apb_read(ADDRESS_STATUS, status); while (status[0] && clk_cycle < limit);
  if (status[0]) fail($sformatf("cmd_busy still set after %0d cycles", 4 * UPDATE_BOUND));
endtask

task automatic clear_errors();
  command(OP_CLEAR_ERRORS, 0);
  wait_command_idle();
endtask

// flow model

typedef struct {
  bit valid;
  bit live;
  int pending;
  logic [63:0] sequence_number;
  logic [255:0] live_secret;
  logic [255:0] next_value;
  int installs;
  int next_index;
} flow_state_t;

typedef struct {
  logic [255:0] secret;
  string name;
} known_secret_t;

flow_state_t flows [int];
known_secret_t known [int][$];
int event_ledger [int][$];
logic [63:0] sequence_limit;

function automatic void ensure_flow(input int flow);
  if (!flows.exists(flow)) flows[flow] = '{default: '0};
endfunction

function automatic string secret_name(input int flow, input logic [255:0] secret);
  if (known.exists(flow))
    for (int k = 0; k < known[flow].size(); k++) if (known[flow][k].secret == secret) return known[flow][k].name;
  return "a secret the bench does not know";
endfunction

function automatic void expect_event(input int flow, input int kind);
  event_ledger[flow].push_back(kind);
endfunction

// a record that already failed will not start the derivation its switch was to start
function automatic void forget_derive(input int flow);
  if (!event_ledger.exists(flow)) return;
  for (int i = event_ledger[flow].size() - 1; i >= 0; i--)
    if (event_ledger[flow][i] == KIND_DERIVE) begin
      event_ledger[flow].delete(i);
      return;
    end
endfunction

function automatic void model_install(input int flow, input logic [255:0] secret);
  known_secret_t entry;
  ensure_flow(flow);
  flows[flow].valid = 0;
  flows[flow].pending = 0;
  flows[flow].next_value = secret;
  flows[flow].next_index = 0;
  flows[flow].installs++;
  entry.secret = secret;
  if (flows[flow].installs == 1) entry.name = "the installed secret";
  else entry.name = $sformatf("the secret of install %0d", flows[flow].installs);
  known[flow].push_back(entry);
  expect_event(flow, KIND_INSTALL);
endfunction

function automatic void model_install_done(input int flow);
  flows[flow].valid = 1;
  flows[flow].pending = 1;
endfunction

function automatic void model_retire(input int flow);
  ensure_flow(flow);
  flows[flow].valid = 0;
  flows[flow].pending = 0;
endfunction

// records

class record_item;
  string name;
  int flow;
  int length;
  bit update;
  bit malformed;
  logic [7:0] content_type;
  byte_string_t plaintext;
  logic [127:0] beat_data [$];
  logic [15:0] beat_keep [$];
  int beats_taken;
  longint accepted;
  longint last_taken;
  longint output_cycle;
  bit switched;
  bit generation;
  logic [63:0] sequence_number;
  logic [255:0] secret;
endclass

record_item drive_queue [$];
record_item expected_outputs [$];
record_item dropped_records [$];
int records_sent;
int records_matched;

function automatic record_item make_record(input string name, input int flow, input int length, input bit update,
                                           input logic [7:0] content_type);
  record_item record;
  logic [31:0] word;
  logic [127:0] data;
  logic [15:0] keep;
  record = new;
  record.name = name;
  record.flow = flow;
  record.length = length;
  record.update = update;
  record.malformed = 0;
  record.content_type = content_type;
  record.beats_taken = 0;
  record.accepted = -1;
  record.last_taken = -1;
  record.output_cycle = -1;
  for (int i = 0; i < length; i++) begin
    if (i % 4 == 0) word = random32();
    record.plaintext.push_back(word[8*(i%4) +: 8]);
  end
  for (int b = 0; b < (length + 15) / 16; b++) begin
    data = '0;
    keep = '0;
    for (int i = 0; i < 16 && 16 * b + i < length; i++) begin
      data[8*i +: 8] = record.plaintext[16 * b + i];
      keep[i] = 1'b1;
    end
    record.beat_data.push_back(data);
    record.beat_keep.push_back(keep);
  end
  return record;
endfunction

// tlast on beat `beats`; the block fills the rest of the declared length with zeros
function automatic void end_early(input record_item record, input int beats);
  while (record.beat_data.size() > beats) begin
    void'(record.beat_data.pop_back());
    void'(record.beat_keep.pop_back());
  end
  for (int i = 16 * beats; i < record.length; i++) record.plaintext[i] = 8'h00;
  record.malformed = 1;
endfunction

// The masked bytes are sent as zeros, so that the prediction holds whether
// the block takes them from tdata or clears them.
function automatic void damage_last_keep(input record_item record, input logic [15:0] keep);
  int last;
  logic [127:0] data;
  last = record.beat_data.size() - 1;
  data = record.beat_data[last];
  for (int i = 0; i < 16; i++)
    if (!keep[i] && 16 * last + i < record.length) begin
      data[8*i +: 8] = 8'h00;
      record.plaintext[16 * last + i] = 8'h00;
    end
  record.beat_data[last] = data;
  record.beat_keep[last] = keep;
  record.malformed = 1;
endfunction

// Every record is predicted in the order its first beat is taken. A record
// with a request pending uses the next generation, waiting for its
// derivation if it must.
function automatic void model_record(input record_item record);
  flow_state_t state;
  known_secret_t entry;
  bit request;
  ensure_flow(record.flow);
  state = flows[record.flow];
  if (!state.valid) fail($sformatf("%s goes to flow %0d, which the bench has not made valid", record.name, record.flow));
  record.switched = state.pending != 0;
  record.generation = state.live ^ record.switched;
  record.sequence_number = record.switched ? 64'd0 : state.sequence_number;
  if (record.switched) begin
    state.live = !state.live;
    state.live_secret = state.next_value;
    state.next_value = next_secret(state.live_secret);
    state.next_index++;
    entry.secret = state.next_value;
    entry.name = $sformatf("the secret %0d updates after install %0d", state.next_index, state.installs);
    if (state.next_index == 1) entry.name = $sformatf("the secret one update after install %0d", state.installs);
    known[record.flow].push_back(entry);
    expect_event(record.flow, KIND_DERIVE);
  end
  record.secret = state.live_secret;
  request = record.update || (sequence_limit != 0 && record.sequence_number >= sequence_limit - 1);
  state.pending = state.pending - int'(record.switched) + int'(request);
  state.sequence_number = record.sequence_number + 1;
  if (record.malformed) begin
    state.valid = 0;
    state.pending = 0;
  end
  flows[record.flow] = state;
endfunction

function automatic void send(input record_item record);
  model_record(record);
  records_sent++;
  drive_queue.push_back(record);
  expected_outputs.push_back(record);
endfunction

// driven but left out of the model, since the block must drop it
function automatic void send_dropped(input record_item record);
  ensure_flow(record.flow);
  record.generation = flows[record.flow].live;
  drive_queue.push_back(record);
  dropped_records.push_back(record);
endfunction

// plaintext stream

record_item driven;
int beat_index;
bit presenting;

initial begin
  s_axis_tvalid = 0;
  s_axis_tdata = '0;
  s_axis_tkeep = '0;
  s_axis_tuser = '0;
  s_axis_tlast = 0;
  m_axis_tready = 0;
  beat_index = 0;
  presenting = 0;
end

always @(posedge clk) begin
  if (presenting && s_axis_tvalid && s_axis_tready === 1'b1) begin
    driven = drive_queue[0];
    if (beat_index == 0) driven.accepted = clk_cycle;
    beat_index++;
    driven.beats_taken = beat_index;
    if (beat_index == driven.beat_data.size()) begin
      driven.last_taken = clk_cycle;
      void'(drive_queue.pop_front());
      beat_index = 0;
      presenting = 0;
    end
  end
  if (!presenting && drive_queue.size() > 0) presenting = 1;
  if (presenting) begin
    driven = drive_queue[0];
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= driven.beat_data[beat_index];
    s_axis_tkeep <= driven.beat_keep[beat_index];
    s_axis_tlast <= beat_index == driven.beat_data.size() - 1;
    s_axis_tuser <= 32'(driven.flow) | (32'(driven.content_type) << 8) | (32'(driven.length) << 16)
                    | (32'(driven.update) << 31);
  end else begin
    s_axis_tvalid <= 1'b0;
  end
end

// record stream

byte_string_t output_bytes;
logic [9:0] output_user;
longint output_first_cycle;

function automatic string describe_output(input record_item record);
  string text;
  byte_string_t candidate;
  logic [127:0] key;
  logic [95:0] iv;
  text = $sformatf("on generation %0d", output_user[8]);
  if (output_user[9]) text = {text, ", marked malformed,"};
  if (output_user[7:0] != 8'(record.flow)) return {text, $sformatf(" as flow %0d", output_user[7:0])};
  if (record.length <= 1024 && known.exists(record.flow))
    for (int k = 0; k < known[record.flow].size(); k++) begin
      key = traffic_key(known[record.flow][k].secret);
      iv = traffic_iv(known[record.flow][k].secret);
      for (int s = 0; s < 8; s++) begin
        candidate = seal_record(key, iv, 64'(s), record.content_type, record.plaintext);
        if (candidate == output_bytes) return {text, $sformatf(" with sequence %0d of %s", s, known[record.flow][k].name)};
      end
    end
  return {text, " with bytes that match no secret of the flow at sequence 0 to 7"};
endfunction

function automatic void check_output();
  int length_field;
  int index;
  record_item record;
  byte_string_t expected;
  logic [9:0] expected_user;
  string suffix;
  length_field = {output_bytes[3], output_bytes[4]};
  index = -1;
  for (int i = 0; i < expected_outputs.size(); i++)
    if (expected_outputs[i].flow == int'(output_user[7:0]) && expected_outputs[i].length + 17 == length_field) begin
      index = i;
      break;
    end
  if (index < 0) begin
    foreach (dropped_records[i])
      if (dropped_records[i].flow == int'(output_user[7:0]) && dropped_records[i].length + 17 == length_field) begin
        record = dropped_records[i];
        dropped_records.delete(i);
        fail($sformatf("%s (%0d bytes, first beat taken at cycle %0d) left %s; it must be dropped", record.name,
                       record.length, record.accepted, describe_output(record)));
        // its switch took the derive event that the model gives the next record
        if (output_user[8] != record.generation) expect_event(record.flow, KIND_DERIVE);
        return;
      end
    fail($sformatf("an output record of flow %0d with length field %0d matches no record sent", output_user[7:0],
                   length_field));
    return;
  end
  for (int i = 0; i < index; i++) begin
    fail($sformatf("%s (%0d bytes) left no output before the next record of its flow", expected_outputs[0].name,
                   expected_outputs[0].length));
    if (expected_outputs[0].switched) forget_derive(expected_outputs[0].flow);
    void'(expected_outputs.pop_front());
  end
  record = expected_outputs.pop_front();
  record.output_cycle = output_first_cycle;
  expected = seal_record(traffic_key(record.secret), traffic_iv(record.secret), record.sequence_number,
                         record.content_type, record.plaintext);
  expected_user = {record.malformed, record.generation, 8'(record.flow)};
  if (output_user != expected_user || output_bytes != expected) begin
    suffix = "";
    if (record.malformed) suffix = ", marked malformed";
    fail($sformatf("%s (%0d bytes, first beat taken at cycle %0d) left %s; expected generation %0d with sequence %0d of %s%s",
                   record.name, record.length, record.accepted, describe_output(record), record.generation,
                   record.sequence_number, secret_name(record.flow, record.secret), suffix));
    if (record.switched) forget_derive(record.flow);
  end else begin
    records_matched++;
  end
endfunction

always @(posedge clk) begin
  if (started && $isunknown({s_axis_tready, m_axis_tvalid})) fail("s_axis_tready or m_axis_tvalid unknown");
  if (started && m_axis_tvalid === 1'b1 && m_axis_tready) begin
    if (output_bytes.size() == 0) begin
      output_user = m_axis_tuser;
      output_first_cycle = clk_cycle;
    end else if (m_axis_tuser[8:0] != output_user[8:0]) begin
      fail("m_axis_tuser changed within a record");
    end
    if (!m_axis_tlast && m_axis_tuser[9]) fail("m_axis_tuser[9] set before the last beat");
    for (int i = 0; i < 16; i++) if (m_axis_tkeep[i]) output_bytes.push_back(m_axis_tdata[8*i +: 8]);
    if (m_axis_tlast) begin
      output_user[9] = m_axis_tuser[9];
      if (output_bytes.size() < 5) fail("output record shorter than its header");
      else check_output();
      output_bytes = {};
    end
  end
end

task automatic wait_outputs(input int limit);
  longint deadline;
  deadline = clk_cycle + limit;
  while ((expected_outputs.size() > 0 || drive_queue.size() > 0) && clk_cycle < deadline) @(posedge clk);
  if (drive_queue.size() > 0) begin
    fail($sformatf("%s: %0d of its beats taken in %0d cycles", drive_queue[0].name, drive_queue[0].beats_taken, limit));
    finish_run();
  end
  foreach (expected_outputs[i]) begin
    fail($sformatf("%s (%0d bytes, first beat taken at cycle %0d) left no output within %0d cycles",
                   expected_outputs[i].name, expected_outputs[i].length, expected_outputs[i].accepted, limit));
    if (expected_outputs[i].switched) forget_derive(expected_outputs[i].flow);
  end
  expected_outputs = {};
endtask

task automatic wait_taken(input record_item record, input int beats, input int limit);
  longint deadline;
  deadline = clk_cycle + limit;
  while (record.beats_taken < beats && clk_cycle < deadline) @(posedge clk);
  if (record.beats_taken < beats) fail($sformatf("%s: %0d of %0d beats taken in %0d cycles", record.name,
                                                 record.beats_taken, beats, limit));
endtask

// completion events

function automatic string kind_name(input int kind);
  if (kind == KIND_INSTALL) return "install";
  return "derive";
endfunction

function automatic int events_outstanding();
  int count;
  count = 0;
  foreach (event_ledger[flow]) count += event_ledger[flow].size();
  return count;
endfunction

task automatic read_event();
  logic [31:0] value;
  int flow, kind, position;
  apb_read(ADDRESS_EVENT, value);
  if (!value[31]) begin
    if (value != 0) fail($sformatf("empty EVENT read returned %08x", value));
    return;
  end
  flow = int'(value[7:0]);
  kind = int'(value[8]);
  if (value[30:9] != 0) fail($sformatf("EVENT %08x has bits set outside its fields", value));
  position = -1;
  if (event_ledger.exists(flow))
    for (int i = 0; i < event_ledger[flow].size(); i++)
      if (event_ledger[flow][i] == kind) begin
        position = i;
        break;
      end
  if (position < 0) fail($sformatf("unexpected %s event of flow %0d", kind_name(kind), flow));
  else begin
    if (position > 0)
      fail($sformatf("%s event of flow %0d came before its %s event", kind_name(kind), flow,
                     kind_name(event_ledger[flow][0])));
    event_ledger[flow].delete(position);
  end
endtask

task automatic await_events(input int limit);
  longint deadline;
  deadline = clk_cycle + limit;
  while (events_outstanding() > 0 && clk_cycle < deadline) read_event();
  foreach (event_ledger[flow])
    for (int i = 0; i < event_ledger[flow].size(); i++)
      fail($sformatf("no %s event of flow %0d within %0d cycles", kind_name(event_ledger[flow][i]), flow, limit));
  event_ledger.delete();
endtask

// errors

task automatic check_errors(input int drops, input int malformed, input int malformed_flow);
  logic [31:0] value;
  apb_read(ADDRESS_ERR_STATUS, value);
  if (value != {29'd0, 1'b0, malformed > 0, drops > 0})
    fail($sformatf("ERR_STATUS reads %08x, expected drop %0d and malformed %0d", value, drops > 0, malformed > 0));
  apb_read(ADDRESS_ERR_DROP, value);
  if (value[15:0] != 16'(drops)) fail($sformatf("ERR_DROP reads %08x, expected a count of %0d", value, drops));
  apb_read(ADDRESS_ERR_MALFORMED, value);
  if (value[15:0] != 16'(malformed) || (malformed > 0 && value[23:16] != 8'(malformed_flow)))
    fail($sformatf("ERR_MALFORMED reads %08x, expected a count of %0d for flow %0d", value, malformed, malformed_flow));
endtask

// flow set-up

task automatic set_limit(input logic [63:0] value);
  apb_write(ADDRESS_LIMIT_LO, value[31:0]);
  apb_write(ADDRESS_LIMIT_HI, value[63:32]);
  command(OP_SET_LIMIT, 0);
  sequence_limit = value;
  wait_command_idle();
endtask

task automatic install(input int flow, input logic [255:0] secret);
  write_secret(secret);
  command(OP_INSTALL, flow);
  model_install(flow, secret);
  wait_command_idle();
endtask

task automatic install_and_wait(input int flow, input logic [255:0] secret);
  install(flow, secret);
  await_events(EVENT_WAIT);
  model_install_done(flow);
endtask

// installed, switched once, and the next generation derived
task automatic bring_up(input int flow, input logic [255:0] secret);
  install_and_wait(flow, secret);
  send(make_record("the first record", flow, 15, 0, 8'd23));
  wait_outputs(2 * UPDATE_BOUND);
  await_events(EVENT_WAIT);
endtask

// case 1: the record after a KeyUpdate

task automatic case_key_update();
  record_item a, b, c;
  current_case = "case 1";
  clear_errors();
  install_and_wait(FLOW_KEY_UPDATE, random_secret());

  a = make_record("record A", FLOW_KEY_UPDATE, 23, 1, 8'd22);
  b = make_record("record B", FLOW_KEY_UPDATE, 27, 0, 8'd23);
  c = make_record("record C", FLOW_KEY_UPDATE, 14, 0, 8'd23);
  send(a);
  send(b);
  send(c);
  wait_outputs(3 * UPDATE_BOUND);
  if (b.accepted != a.accepted + 2)
    fail($sformatf("record B's first beat was taken %0d cycles after A's, planned 2", b.accepted - a.accepted));
  if (b.output_cycle >= 0)
    $display("%s: record B left %0d cycles after its first beat was taken", current_case, b.output_cycle - b.accepted);

  await_events(EVENT_WAIT);
  check_errors(0, 0, 0);
endtask

// The limit of 2 makes the flow's second record the request, while the
// derivation started by its first is still running.
task automatic case_key_update_by_limit();
  record_item x, y, z;
  current_case = "case 1, sequence limit";
  clear_errors();
  set_limit(2);
  install_and_wait(FLOW_LIMIT, random_secret());

  x = make_record("record X", FLOW_LIMIT, 5, 0, 8'd23);
  y = make_record("record Y", FLOW_LIMIT, 6, 0, 8'd22);
  z = make_record("record Z", FLOW_LIMIT, 7, 0, 8'd23);
  send(x);
  send(y);
  send(z);
  wait_outputs(3 * UPDATE_BOUND);
  if (z.accepted != y.accepted + 1 || y.accepted != x.accepted + 1)
    fail($sformatf("records X, Y and Z were taken at cycles %0d, %0d and %0d, planned back to back", x.accepted,
                   y.accepted, z.accepted));

  await_events(EVENT_WAIT);
  set_limit(0);
  check_errors(0, 0, 0);
endtask

// case 2a: an INSTALL while the malformed record's retire waits for a derivation

task automatic case_early_end(input int flow, input int offset);
  record_item r1, r2, r3, n;
  logic [255:0] secret;
  longint write_cycle;
  current_case = $sformatf("case 2a, offset %0d", offset);
  clear_errors();
  bring_up(flow, random_secret());

  r1 = make_record("record R1", flow, 4, 1, 8'd22);
  r2 = make_record("record R2", flow, 4, 0, 8'd23);
  r3 = make_record("record R3", flow, 100, 0, 8'd23);
  end_early(r3, 2);
  send(r1);
  send(r2);
  send(r3);
  wait_taken(r3, 2, 200);
  while (clk_cycle < r3.last_taken + offset) @(posedge clk);

  secret = random_secret();
  @(posedge pclk);
  write_secret(secret);
  command(OP_INSTALL, flow);
  write_cycle = clk_cycle;
  model_install(flow, secret);
  $display("%s: INSTALL written %0d cycles after R3's last beat and %0d after R2's first", current_case,
           write_cycle - r3.last_taken, write_cycle - r2.accepted);
  if (write_cycle > r2.accepted + DERIVATION_MINIMUM)
    fail($sformatf("INSTALL written %0d cycles after R2, too late to meet its derivation", write_cycle - r2.accepted));

  await_events(EVENT_WAIT);
  model_install_done(flow);
  n = make_record("record N, the first of the new connection", flow, 33, 0, 8'd23);
  send(n);
  wait_outputs(3 * UPDATE_BOUND);
  await_events(EVENT_WAIT);
  check_errors(0, 1, flow);
endtask

// case 2b: an INSTALL during a full-size record whose fault is on its last beat

task automatic case_full_size();
  record_item m, n;
  current_case = "case 2b";
  clear_errors();
  bring_up(FLOW_FULL_SIZE, random_secret());

  m = make_record("record M", FLOW_FULL_SIZE, 16384, 0, 8'd23);
  damage_last_keep(m, 16'h7fff);
  send(m);
  wait_taken(m, 20, 1000);

  @(posedge pclk);
  install(FLOW_FULL_SIZE, random_secret());
  await_events(EVENT_WAIT);
  model_install_done(FLOW_FULL_SIZE);
  if (m.last_taken >= 0) fail("the install event came after the last beat of record M, so the fault did not follow it");
  $display("%s: install event read with %0d of record M's 1024 beats taken", current_case, m.beats_taken);

  n = make_record("record N, the first of the new connection", FLOW_FULL_SIZE, 41, 0, 8'd23);
  send(n);
  wait_outputs(8 * UPDATE_BOUND);

  // N can start before M's fault is found, so N2 follows once M has left
  send(make_record("record N2, the second of the new connection", FLOW_FULL_SIZE, 42, 0, 8'd23));
  wait_outputs(2 * UPDATE_BOUND);
  await_events(EVENT_WAIT);
  check_errors(0, 1, FLOW_FULL_SIZE);
endtask

// case 3: SET_LIMIT while a record that reaches the old limit waits behind stalled outputs

task automatic case_late_limit();
  record_item e, l;
  longint write_cycle;
  current_case = "case 3";
  clear_errors();
  set_limit(3);
  install(FLOW_LATE_LIMIT, random_secret());
  install(FLOW_OTHER, random_secret());
  await_events(EVENT_WAIT);
  model_install_done(FLOW_LATE_LIMIT);
  model_install_done(FLOW_OTHER);

  send(make_record("record P0", FLOW_LATE_LIMIT, 8, 0, 8'd23));
  send(make_record("record P1", FLOW_LATE_LIMIT, 9, 0, 8'd23));
  send(make_record("record Q0", FLOW_OTHER, 10, 0, 8'd23));
  wait_outputs(2 * UPDATE_BOUND);
  await_events(EVENT_WAIT);

  // Records of 11 to 14 bytes leave in three beats each, which with the
  // outputs stopped keeps E's record start back until m_axis_tready rises.
  // G2 also carries tuser[31], so flow G's outcome does not hang on the limit.
  @(negedge clk);
  m_axis_tready = 1'b0;
  send(make_record("record G1", FLOW_OTHER, 11, 0, 8'd23));
  send(make_record("record G2", FLOW_OTHER, 12, 1, 8'd22));
  send(make_record("record G3", FLOW_OTHER, 13, 0, 8'd23));
  send(make_record("record G4", FLOW_OTHER, 14, 0, 8'd23));
  e = make_record("record E", FLOW_LATE_LIMIT, 6, 0, 8'd22);
  send(e);
  wait_taken(e, 1, 500);
  if (e.accepted >= 0) while (clk_cycle < e.accepted + LIMIT_COMMAND_DELAY) @(posedge clk);

  @(posedge pclk);
  apb_write(ADDRESS_LIMIT_LO, 32'd1000);
  apb_write(ADDRESS_LIMIT_HI, 32'd0);
  command(OP_SET_LIMIT, 0);
  write_cycle = clk_cycle;
  sequence_limit = 64'd1000;
  wait_command_idle();
  $display("%s: SET_LIMIT written %0d cycles after E's first beat was taken", current_case, write_cycle - e.accepted);
  if (expected_outputs.size() != 5)
    fail($sformatf("%0d records left while m_axis_tready was low", 5 - expected_outputs.size()));

  l = make_record("record L", FLOW_LATE_LIMIT, 12, 0, 8'd23);
  send(l);
  repeat (200) begin
    if (l.accepted >= 0) break;
    @(posedge clk);
  end
  @(negedge clk);
  m_axis_tready = 1'b1;
  wait_outputs(2 * UPDATE_BOUND);
  await_events(EVENT_WAIT);
  check_errors(0, 0, 0);
endtask

// case 4: an INSTALL, or a RETIRE and an INSTALL, while a record of the flow waits behind stalled outputs

function automatic bit event_expected(input int flow, input int kind);
  if (event_ledger.exists(flow))
    for (int i = 0; i < event_ledger[flow].size(); i++) if (event_ledger[flow][i] == kind) return 1;
  return 0;
endfunction

// R is taken before the commands but can start only after m_axis_tready
// rises, by which time the flow is valid again on the new keys. It belongs
// to the old connection, so it must be dropped, and N is the new
// connection's first record.
task automatic case_stalled_install(input int flow, input int other, input bit retire_first);
  record_item r, n;
  logic [255:0] secret;
  logic [31:0] value;
  longint command_cycle, write_cycle, event_cycle, ready_cycle;
  bit installed;
  current_case = retire_first ? "case 4b" : "case 4a";
  clear_errors();
  install(flow, random_secret());
  install(other, random_secret());
  await_events(EVENT_WAIT);
  model_install_done(flow);
  model_install_done(other);

  send(make_record("record F0", flow, 15, 0, 8'd23));
  wait_outputs(2 * UPDATE_BOUND);
  await_events(EVENT_WAIT);

  // stalled outputs
  @(negedge clk);
  m_axis_tready = 1'b0;
  send(make_record("record G1", other, 100, 0, 8'd23));
  send(make_record("record G2", other, 1, 0, 8'd23));
  send(make_record("record G3", other, 9, 0, 8'd23));
  send(make_record("record G4", other, 16, 0, 8'd23));
  r = make_record("record R", flow, 7, 0, 8'd23);
  send_dropped(r);
  wait_taken(r, 1, 500);
  apb_read(ADDRESS_ERR_DROP, value);
  if (value != 0) fail($sformatf("ERR_DROP reads %08x before the commands, expected 0", value));
  if (r.accepted >= 0) while (clk_cycle < r.accepted + INSTALL_COMMAND_DELAY) @(posedge clk);

  // commands
  secret = random_secret();
  @(posedge pclk);
  if (retire_first) begin
    command(OP_RETIRE, flow);
    command_cycle = clk_cycle;
    model_retire(flow);
    wait_command_idle();
  end
  write_secret(secret);
  command(OP_INSTALL, flow);
  write_cycle = clk_cycle;
  if (!retire_first) command_cycle = write_cycle;
  model_install(flow, secret);
  if (r.accepted < 0 || r.accepted >= command_cycle)
    fail("record R's first beat was not taken before the first command was written");

  // install event with the outputs still stopped
  while (event_expected(flow, KIND_INSTALL) && clk_cycle < write_cycle + UPDATE_BOUND) read_event();
  event_cycle = clk_cycle;
  installed = !event_expected(flow, KIND_INSTALL);
  if (!installed)
    fail($sformatf("no install event within %0d cycles of the INSTALL write, before m_axis_tready rose", UPDATE_BOUND));
  repeat (READY_DELAY) @(posedge clk);
  @(negedge clk);
  m_axis_tready = 1'b1;
  ready_cycle = clk_cycle;
  if (!installed) await_events(EVENT_WAIT);
  model_install_done(flow);
  if (retire_first)
    $display("%s: RETIRE written %0d cycles after R's first beat was taken and %0d before the INSTALL", current_case,
             command_cycle - r.accepted, write_cycle - command_cycle);
  if (installed)
    $display("%s: INSTALL written %0d cycles after R's first beat was taken, install event read %0d cycles after the INSTALL write, m_axis_tready raised %0d cycles after the event",
             current_case, write_cycle - r.accepted, event_cycle - write_cycle, ready_cycle - event_cycle);
  else
    $display("%s: INSTALL written %0d cycles after R's first beat was taken, m_axis_tready raised %0d cycles after it with no install event read",
             current_case, write_cycle - r.accepted, ready_cycle - write_cycle);

  // new connection
  wait_outputs(2 * UPDATE_BOUND);
  n = make_record("record N, the first of the new connection", flow, 20, 0, 8'd23);
  send(n);
  wait_outputs(2 * UPDATE_BOUND);
  await_events(EVENT_WAIT);
  dropped_records = {};
  check_errors(1, 0, 0);
  apb_read(ADDRESS_ERR_DROP, value);
  if (value[15:0] != 0 && value[23:16] != 8'(flow))
    fail($sformatf("ERR_DROP reads %08x, expected flow %0d as the last drop", value, flow));
endtask

// main

initial begin
  int seed;
  int offsets [4];
  logic [31:0] value;
  started = 0;
  records_sent = 0;
  records_matched = 0;
  sequence_limit = 0;
  rst_n = 0;
  presetn = 0;
  seed = 1;
  void'($value$plusargs("seed=%d", seed));
  random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
  build_sbox();

  repeat (6) @(posedge pclk);
  rst_n = 1;
  presetn = 1;
  repeat (40) @(posedge clk);
  repeat (4) @(posedge pclk);
  @(negedge clk);
  m_axis_tready = 1'b1;
  started = 1;
  $display("clk period %0.6f ns, seed %0d", clk_period_ns, seed);

  case_key_update();
  case_key_update_by_limit();
  offsets = '{0, 50, 100, 200};
  foreach (offsets[i]) case_early_end(FLOW_EARLY_END + i, offsets[i]);
  case_full_size();
  case_late_limit();
  case_stalled_install(FLOW_STALLED, FLOW_STALLED_OTHER, 0);
  case_stalled_install(FLOW_REPLACED, FLOW_REPLACED_OTHER, 1);

  // nothing left over
  current_case = "end of run";
  apb_read(ADDRESS_EVENT, value);
  if (value != 0) fail($sformatf("EVENT reads %08x after the last case", value));
  apb_read(ADDRESS_STATUS, value);
  if (value[0] || value[11:8] != 0) fail($sformatf("STATUS reads %08x after the last case", value));
  if (records_sent == 0 || records_matched != records_sent)
    fail($sformatf("%0d of %0d records matched their prediction", records_matched, records_sent));
  $display("records sent %0d, matched %0d, cycles %0d", records_sent, records_matched, clk_cycle);
  finish_run();
end

endmodule
