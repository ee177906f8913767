`timescale 1ns/1ps

module ktx_tb;

`include "ktx_crypto.svh"
`include "ktx_vectors.svh"
`include "ktx_flows.svh"

localparam logic [11:0] ADDRESS_ID = 12'h000;
localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
localparam logic [11:0] ADDRESS_CMD = 12'h010;
localparam logic [11:0] ADDRESS_STATUS = 12'h014;
localparam logic [11:0] ADDRESS_STATUS_CLEAR = 12'h018;
localparam logic [11:0] ADDRESS_SECRET = 12'h020;
localparam logic [11:0] ADDRESS_LIMIT_LO = 12'h040;
localparam logic [11:0] ADDRESS_LIMIT_HI = 12'h044;
localparam logic [11:0] ADDRESS_EVENT = 12'h050;
localparam logic [11:0] ADDRESS_ERR_STATUS = 12'h060;
localparam logic [11:0] ADDRESS_ERR_DROP = 12'h064;
localparam logic [11:0] ADDRESS_ERR_MALFORMED = 12'h068;
localparam logic [11:0] ADDRESS_ERR_OVERFLOW = 12'h06c;
localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h070;
localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h074;

localparam real PCLK_PERIOD_NS = 10.0;
localparam int RESET_CYCLES = 4;
localparam real RESET_NS = RESET_CYCLES * PCLK_PERIOD_NS;

// clocks and resets

real clk_period_ns;
logic clk;
logic pclk;
logic rst_n;
logic presetn;
longint clk_cycle;
longint pclk_cycle;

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

initial begin
  clk_cycle = 0;
  pclk_cycle = 0;
end

always @(posedge clk) clk_cycle <= clk_cycle + 1;
always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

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

// random numbers of the bench's own, so that a seed means the same in every simulator

logic [63:0] random_state;

function automatic logic [31:0] random32();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state[63:32];
endfunction

function automatic int random_range(input int low, input int high);
  return low + int'(random32() % 32'(high - low + 1));
endfunction

function automatic logic [255:0] random_secret();
  logic [255:0] value;
  for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
  return value;
endfunction

// failures

int error_count;
string test_name;
bit trace;
int core_resets;

function automatic void fail(input string message);
  error_count++;
  if (error_count <= 30) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
endfunction

function automatic string flow_text(input int flow);
  return $sformatf("flow %0d", flow);
endfunction

// stream driver

class input_beat;
  logic [127:0] data;
  logic [15:0] keep;
  logic [31:0] user;
  logic last;
  int gap;
  input_record record;
endclass

input_record record_queue[$];
input_beat drive_queue[$];
input_beat current_beat;
int gap_remaining;
input_record sent_records[$];
int next_record_id;
longint last_input_cycle;
int input_gap_percent;
int input_gap_max;

initial begin
  s_axis_tvalid = 0;
  s_axis_tdata = '0;
  s_axis_tkeep = '0;
  s_axis_tuser = '0;
  s_axis_tlast = 0;
  current_beat = null;
  gap_remaining = 0;
  next_record_id = 1;
  last_input_cycle = 0;
  input_gap_percent = 0;
  input_gap_max = 0;
end

always @(posedge clk) begin
  if (s_axis_tvalid && s_axis_tready && current_beat != null) begin
    if (current_beat.record != null) begin
      current_beat.record.accepted = clk_cycle;
      sent_records.push_back(current_beat.record);
      if (trace) $display("%0d: record %0d of %s, %0d bytes, update %0d, first beat accepted", clk_cycle,
                          current_beat.record.id, flow_text(current_beat.record.flow), current_beat.record.length,
                          current_beat.record.update);
    end
    last_input_cycle = clk_cycle;
    current_beat = null;
  end
  if (!(s_axis_tvalid && !s_axis_tready)) begin
    if (current_beat == null && drive_queue.size() == 0 && record_queue.size() > 0)
      record_beats(record_queue.pop_front());
    if (current_beat == null && drive_queue.size() > 0) begin
      current_beat = drive_queue.pop_front();
      gap_remaining = current_beat.gap;
    end
    if (current_beat != null && gap_remaining == 0) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= current_beat.data;
      s_axis_tkeep <= current_beat.keep;
      s_axis_tuser <= current_beat.user;
      s_axis_tlast <= current_beat.last;
    end else begin
      s_axis_tvalid <= 0;
      if (current_beat != null) gap_remaining--;
    end
  end
end

function automatic void flush_driver();
  record_queue = {};
  drive_queue = {};
  current_beat = null;
  s_axis_tvalid <= 0;
endfunction

function automatic int beat_gap();
  if (input_gap_percent == 0 || random_range(1, 100) > input_gap_percent) return 0;
  return random_range(1, input_gap_max);
endfunction

// Record with optional faults: end_beat puts tlast on that beat (-1: at the
// declared last beat), hole_beat clears tkeep bit 3 on that beat. Its beats
// are made by the driver when it reaches the record.
function automatic input_record queue_record(input int flow, input int length, input bit update,
                                             input logic [7:0] content_type, input int end_beat = -1,
                                             input int hole_beat = -1, input int first_gap = 0);
  input_record record;
  record = new;
  record.id = next_record_id++;
  record.flow = flow;
  record.length = length;
  record.content_type = content_type;
  record.update = update;
  record.end_beat = end_beat;
  record.hole_beat = hole_beat;
  record.first_gap = first_gap;
  record.accepted = NEVER;
  record.output_start = NEVER;
  record_queue.push_back(record);
  return record;
endfunction

function automatic void record_beats(input input_record record);
  input_beat beat;
  flow_command command;
  int last_index, tail;
  byte_string_t data;
  last_index = record.length == 0 ? 0 : (record.length + 15) / 16 - 1;
  tail = record.length - 16 * last_index;
  record.first_fault = record.length == 0 || record.length > MAX_LENGTH;
  record.full_size = record.length == MAX_LENGTH;
  record.beats = record.end_beat >= 0 ? record.end_beat + 1 : last_index + 1;
  record.malformed = !record.first_fault
                     && (record.beats != last_index + 1 || (record.hole_beat >= 0 && record.hole_beat < record.beats));

  // a late fault retires the flow after the record
  if (record.malformed) begin
    command = new;
    command.op = OP_BAD;
    command.epoch = 0;
    command.issued = 0;
    command.done_by = NEVER;
    command.optional_command = 0;
    command.after_record = record.id;
    flow_commands[record.flow].push_back(command);
  end
  for (int b = 0; b < record.beats; b++) begin
    beat = new;
    for (int i = 0; i < 4; i++) beat.data[32*i +: 32] = random32();
    if (b == last_index && !record.first_fault)
      for (int i = tail; i < 16; i++) beat.data[8*i +: 8] = 8'h00;
    beat.keep = (b == last_index && record.length > 0) ? 16'((32'd1 << tail) - 1) : 16'hffff;
    if (b > last_index) beat.keep = 16'hffff;
    if (b == record.hole_beat) beat.keep[3] = 1'b0;
    beat.last = b == record.beats - 1;
    beat.user = 32'(record.flow) | (32'(record.content_type) << 8) | (32'(record.length & 16'h7fff) << 16)
                | (32'(record.update) << 31);
    beat.gap = b == 0 ? record.first_gap : beat_gap();
    beat.record = b == 0 ? record : null;
    drive_queue.push_back(beat);
    for (int i = 0; i < 16; i++) data.push_back(beat.data[8*i +: 8]);
  end

  // what the framer encrypts: data as sent, zero filled or cut to the length
  if (!record.first_fault)
    for (int i = 0; i < record.length; i++) record.plaintext.push_back(i < data.size() ? data[i] : 8'h00);
endfunction

function automatic void send_record(input int flow, input int length, input bit update = 0,
                                    input logic [7:0] content_type = 8'd23);
  void'(queue_record(flow, length, update, content_type));
endfunction

// output ready

int ready_percent;
int ready_hold;

initial begin
  ready_percent = 100;
  ready_hold = 0;
  m_axis_tready = 0;
end

always @(posedge clk)
  if (ready_hold > 0) begin
    m_axis_tready <= 0;
    ready_hold--;
  end else begin
    m_axis_tready <= ready_percent >= 100 ? 1'b1 : (random_range(1, 100) <= ready_percent);
  end

// scoreboard

input_record output_record;
candidate output_candidates[$];
int output_beat_index;
logic [8:0] output_user;
bit output_ignore;
longint last_output_cycle;
int records_checked;
int records_dropped;
bit used_nonces [logic [223:0]];

int expected_drop_count;
int expected_drop_flow;
int expected_malformed_count;
int expected_malformed_flow;
int expected_overflow_count;
int expected_overflow_flow;
bit error_counts_exact;

input_record full_size_records[$];
bit drain_requested;

initial begin
  output_record = null;
  drain_requested = 0;
  output_ignore = 0;
  last_output_cycle = 0;
  records_checked = 0;
  records_dropped = 0;
end

function automatic void reset_error_model();
  expected_drop_count = 0;
  expected_drop_flow = 0;
  expected_malformed_count = 0;
  expected_malformed_flow = 0;
  expected_overflow_count = 0;
  expected_overflow_flow = 0;
  error_counts_exact = 1;
endfunction

function automatic void count_error(ref int count, ref int last_flow, input int flow);
  if (count < 16'hffff) count++;
  last_flow = flow;
endfunction

function automatic void add_unique(ref flow_state_t list[$], input flow_state_t state);
  if (!state_seen(list, state)) list.push_back(state);
endfunction

// A record that left no output: every state must allow a drop.
function automatic bit commit_drop(input input_record record, input longint now);
  flow_state_t states[$];
  flow_state_t after[$];
  flow_state_t next;
  outcome_t outcome;
  expand_states(record.flow, record, now, states);
  foreach (states[i]) begin
    apply_record(states[i], record, next, outcome);
    if (outcome.dropped) add_unique(after, next);
  end
  if (after.size() == 0) begin
    if (states.size() == 0)
      fail($sformatf("record %0d (%s): no flag state allows its start at cycle %0d", record.id,
                     flow_text(record.flow), record.accepted));
    else
      fail($sformatf("record %0d (%s, %0d bytes) left no output, but the flow is valid", record.id,
                     flow_text(record.flow), record.length));
    return 0;
  end
  if (!record.first_fault) flow_states[record.flow] = after;
  if (trace) $display("%0d: record %0d of %s, %0d bytes, dropped", clk_cycle, record.id, flow_text(record.flow),
                      record.length);
  count_error(expected_drop_count, expected_drop_flow, record.flow);
  records_dropped++;
  return 1;
endfunction

// After a record that matches no allowed state the model has lost the flow,
// and every later record would fail too.
function automatic void lost_track();
  $display("scoreboard lost track of the records, run ended");
  finish_run();
endfunction

function automatic void start_output_record();
  int flow, generation, length_field;
  input_record record;
  flow_state_t states[$];
  flow_state_t next;
  outcome_t outcome;
  candidate found;
  chain_keys_t keys;
  string allowed;
  bit drop_allowed;

  flow = m_axis_tuser[7:0];
  generation = m_axis_tuser[8];
  length_field = {m_axis_tdata[31:24], m_axis_tdata[39:32]};
  if (trace) $display("%0d: output record of %s, generation %0d, length field %0d", clk_cycle, flow_text(flow),
                      generation, length_field);
  forever begin
    if (sent_records.size() == 0) begin
      fail($sformatf("output record of %s with no record sent", flow_text(flow)));
      output_ignore = 1;
      return;
    end
    record = sent_records[0];
    output_candidates = {};
    allowed = "";
    drop_allowed = 0;
    if (!record.first_fault && record.flow == flow && record.length + 17 == length_field) begin
      expand_states(record.flow, record, clk_cycle, states);
      foreach (states[i]) begin
        apply_record(states[i], record, next, outcome);
        if (outcome.dropped) drop_allowed = 1;
        else allowed = {allowed, $sformatf(" generation %0d sequence %0d", outcome.generation,
                                           outcome.sequence_number)};
        if (outcome.dropped || outcome.generation != generation) continue;
        found = null;
        foreach (output_candidates[c]) if (output_candidates[c].outcome == outcome) found = output_candidates[c];
        if (found == null) begin
          found = new;
          found.outcome = outcome;
          output_candidates.push_back(found);
        end
        add_unique(found.after, next);
      end
    end
    if (output_candidates.size() > 0) break;
    if (record.flow == flow && record.length + 17 == length_field && allowed != "" && !drop_allowed) begin
      fail($sformatf("record %0d of %s (%0d bytes) came out on generation %0d, where the flag rules allow:%s",
                     record.id, flow_text(flow), record.length, generation, allowed));
      lost_track();
      return;
    end
    if (!commit_drop(record, clk_cycle)) begin
      fail($sformatf("output record of %s, generation %0d, length field %0d does not match record %0d (%s, %0d bytes)",
                     flow_text(flow), generation, length_field, record.id, flow_text(record.flow), record.length));
      lost_track();
      return;
    end
    void'(sent_records.pop_front());
  end

  void'(sent_records.pop_front());
  output_record = record;
  record.output_start = clk_cycle;
  record.output_generation = generation;
  foreach (output_candidates[c]) begin
    outcome = output_candidates[c].outcome;
    if (outcome.epoch == NO_KEYS) begin
      fail($sformatf("record %0d of %s uses a generation that holds no keys", record.id, flow_text(flow)));
      output_ignore = 1;
      return;
    end
    keys = chain_lookup(flow, outcome.epoch, outcome.index);
    output_candidates[c].record = seal_record(keys.key, keys.iv, outcome.sequence_number, record.content_type,
                                              record.plaintext);
  end
  output_beat_index = 0;
  output_user = m_axis_tuser[8:0];

  // a derivation started by this record can end before its last beat
  if (output_candidates.size() == 1)
    foreach (output_candidates[0].after[i])
      if (output_candidates[0].after[i].job == JOB_DERIVE)
        void'(register_job(record.flow, JOB_DERIVE, output_candidates[0].after[i].next_epoch,
                           output_candidates[0].after[i].next_index, record.output_start));
  match_waiting_events();
endfunction

function automatic void finish_output_record();
  flow_state_t after[$];
  chain_keys_t keys;
  outcome_t outcome;
  logic [223:0] nonce_key;
  input_record record;
  record = output_record;
  foreach (output_candidates[c])
    foreach (output_candidates[c].after[i]) add_unique(after, output_candidates[c].after[i]);
  flow_states[record.flow] = after;
  foreach (after[i])
    if (after[i].job == JOB_DERIVE)
      void'(register_job(record.flow, JOB_DERIVE, after[i].next_epoch, after[i].next_index, record.output_start));
  match_waiting_events();

  outcome = output_candidates[0].outcome;
  keys = chain_lookup(record.flow, outcome.epoch, outcome.index);
  nonce_key = {keys.key, record_nonce(keys.iv, outcome.sequence_number)};
  if (output_candidates.size() == 1) begin
    if (used_nonces.exists(nonce_key))
      fail($sformatf("record %0d of %s repeats a nonce under one key (sequence %0d)", record.id,
                     flow_text(record.flow), outcome.sequence_number));
    used_nonces[nonce_key] = 1;
  end
  if (outcome.overflow) count_error(expected_overflow_count, expected_overflow_flow, record.flow);
  foreach (output_candidates[c])
    if (output_candidates[c].outcome.overflow != outcome.overflow) error_counts_exact = 0;
  if (record.malformed) count_error(expected_malformed_count, expected_malformed_flow, record.flow);
  if (record.full_size) full_size_records.push_back(record);
  if (trace) $display("%0d: record %0d of %s, %0d bytes, generation %0d, sequence %0d, accepted at %0d", clk_cycle,
                      record.id, flow_text(record.flow), record.length, outcome.generation, outcome.sequence_number,
                      record.accepted);
  records_checked++;
  output_record = null;
endfunction

function automatic void check_output_beat();
  candidate kept[$];
  int offset, size, count;
  logic [15:0] keep;
  bit last, match;
  string detail;

  if (output_beat_index > 0 && m_axis_tuser[8:0] != output_user)
    fail($sformatf("m_axis_tuser[8:0] changed within a record from %03x to %03x", output_user, m_axis_tuser[8:0]));

  detail = "";
  foreach (output_candidates[c]) begin
    size = output_candidates[c].record.size();
    offset = 16 * output_beat_index;
    count = size - offset;
    if (count > 16) count = 16;
    keep = count <= 0 ? 16'h0000 : 16'((32'd1 << count) - 1);
    last = offset + 16 >= size;
    match = m_axis_tkeep == keep && m_axis_tlast == last && (last || m_axis_tuser[9] == 0);
    for (int i = 0; i < count; i++)
      if (m_axis_tdata[8*i +: 8] !== output_candidates[c].record[offset + i]) match = 0;
    if (last && m_axis_tuser[9] != output_record.malformed) match = 0;
    if (match) kept.push_back(output_candidates[c]);
    else if (detail == "") begin
      string expected_text;
      expected_text = "";
      for (int i = count - 1; i >= 0; i--)
        expected_text = {expected_text, $sformatf("%02x", output_candidates[c].record[offset + i])};
      detail = $sformatf("beat %0d: tdata %032x tkeep %04x tlast %0d tuser %03x, expected data %s tkeep %04x tlast %0d malformed %0d (generation %0d, sequence %0d)",
                         output_beat_index, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, expected_text,
                         keep, last, output_record.malformed, output_candidates[c].outcome.generation,
                         output_candidates[c].outcome.sequence_number);
    end
  end
  if (kept.size() == 0) begin
    fail($sformatf("record %0d of %s (%0d bytes) differs at %s", output_record.id, flow_text(output_record.flow),
                   output_record.length, detail));
    lost_track();
    return;
  end
  output_candidates = kept;
  output_beat_index++;
  if (m_axis_tlast) finish_output_record();
endfunction

always @(posedge clk) begin
  if (drain_requested) begin
    drain_records();
    drain_requested = 0;
  end
  if (m_axis_tvalid && m_axis_tready && rst_n) begin
    last_output_cycle = clk_cycle;
    if (output_ignore) begin
      if (m_axis_tlast) output_ignore = 0;
    end else begin
      if (output_record == null) start_output_record();
      if (output_record != null) check_output_beat();
      else if (!output_ignore && !m_axis_tlast) output_ignore = 1;
    end
  end
end

// Records still waiting when the outputs have stopped were dropped.
function automatic void drain_records();
  while (sent_records.size() > 0) begin
    if (!commit_drop(sent_records[0], clk_cycle)) begin
      sent_records = {};
      return;
    end
    void'(sent_records.pop_front());
  end
endfunction

// Dropped records leave no trace at the ports, so the outputs must stay
// quiet for longer than the sent records could take.
function automatic longint quiet_needed(input int quiet_cycles);
  longint beats;
  beats = 0;
  foreach (sent_records[i]) beats += sent_records[i].beats;
  return quiet_cycles + 6 * beats;
endfunction

// A record that needs its flow's next generation waits for the derivation,
// and the records behind it wait too, so the quiet time counts only from
// when no record still out belongs to a flow whose job may still run.
function automatic bit sent_flow_busy();
  foreach (sent_records[i]) if (flow_jobs_busy[sent_records[i].flow]) return 1;
  return 0;
endfunction

task automatic wait_idle(input int quiet_cycles = 400);
  longint limit;
  longint busy_cycle;
  limit = clk_cycle + 400000;
  busy_cycle = 0;
  while (record_queue.size() > 0 || drive_queue.size() > 0 || current_beat != null || output_record != null
         || clk_cycle - last_output_cycle < quiet_needed(quiet_cycles)
         || clk_cycle - last_input_cycle < quiet_needed(quiet_cycles)
         || clk_cycle - busy_cycle < quiet_needed(quiet_cycles)) begin
    @(posedge clk);
    if (sent_flow_busy()) busy_cycle = clk_cycle;
    if (clk_cycle > limit) begin
      fail("outputs did not stop within 400,000 cycles");
      return;
    end
  end
  drain_requested = 1;
  while (drain_requested) @(posedge clk);
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

function automatic void reset_scoreboard();
  output_record = null;
  output_candidates = {};
  output_ignore = 0;
  sent_records = {};
  reset_flow_model();
  reset_error_model();
endfunction

// apb master, the only driver of the bus

class apb_request;
  bit write;
  logic [11:0] address;
  logic [31:0] wdata;
  logic [31:0] rdata;
  bit error;
  bit done;
endclass

apb_request apb_requests[$];
int apb_wait_limit;
bit apb_hold;
bit apb_busy;

initial begin
  apb_wait_limit = 64;
  apb_hold = 0;
  apb_busy = 0;
  apb_psel = 0;
  apb_penable = 0;
  apb_pwrite = 0;
  apb_paddr = '0;
  apb_pwdata = '0;
end

task automatic apb_transfer(input apb_request request);
  int waited;
  apb_psel <= 1;
  apb_penable <= 0;
  apb_pwrite <= request.write;
  apb_paddr <= request.address;
  apb_pwdata <= request.wdata;
  @(posedge pclk);
  apb_penable <= 1;
  waited = 0;
  forever begin
    @(posedge pclk);
    if (apb_pready === 1'b1) break;
    waited++;
    if (waited > apb_wait_limit) begin
      fail($sformatf("apb transfer to %03x got no pready in %0d cycles", request.address, apb_wait_limit));
      break;
    end
  end
  request.rdata = apb_prdata;
  request.error = apb_pslverr;
  apb_psel <= 0;
  apb_penable <= 0;
  if (!request.write && request.address == ADDRESS_EVENT && !request.error && request.rdata[31])
    take_event(request.rdata, clk_cycle);
endtask

initial begin
  apb_request request;
  forever begin
    @(posedge pclk);
    if (apb_hold || apb_requests.size() == 0) continue;
    request = apb_requests.pop_front();
    apb_busy = 1;
    apb_transfer(request);
    apb_busy = 0;
    request.done = 1;
  end
end

task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
  apb_request request;
  request = new;
  request.write = write;
  request.address = address;
  request.wdata = wdata;
  request.done = 0;
  apb_requests.push_back(request);
  while (!request.done) @(posedge pclk);
  rdata = request.rdata;
  error = request.error;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
  logic [31:0] unused;
  apb_access(1, address, data, unused, error);
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
  apb_access(0, address, 32'h0, data, error);
endtask

task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
  bit error;
  apb_write(address, data, error);
  if (error) fail($sformatf("apb write of %08x to %03x ended with pslverr", data, address));
endtask

task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] data);
  bit error;
  apb_read(address, data, error);
  if (error) fail($sformatf("apb read of %03x ended with pslverr", address));
endtask

// stops the agent between transfers, for a reset of the bus
task automatic apb_stop();
  apb_hold = 1;
  while (apb_busy) @(posedge pclk);
endtask

// events

int events_received;
key_job stale_jobs[$];
real stale_until_ns;
int events_by_flow [FLOWS][2];
bit event_polling;

function automatic void clear_event_counts();
  events_received = 0;
  for (int f = 0; f < FLOWS; f++) begin
    events_by_flow[f][0] = 0;
    events_by_flow[f][1] = 0;
  end
endfunction

// An event can be read before the record that started its job has been
// matched, so an event without a job waits for one.
class waiting_event;
  logic [31:0] data;
  longint read_at;
endclass

waiting_event waiting_events[$];
localparam int EVENT_GRACE_CYCLES = 30000;

function automatic void match_waiting_events();
  waiting_event pending_events[$];
  pending_events = waiting_events;
  waiting_events = {};
  foreach (pending_events[i]) void'(match_event(pending_events[i].data, pending_events[i].read_at));
endfunction

function automatic void check_waiting_events(input bit final_check);
  foreach (waiting_events[i])
    if (final_check || clk_cycle > waiting_events[i].read_at + EVENT_GRACE_CYCLES) begin
      fail($sformatf("EVENT %08x read at cycle %0d matches no key schedule job", waiting_events[i].data,
                     waiting_events[i].read_at));
      waiting_events.delete(i);
      break;
    end
endfunction

function automatic void take_event(input logic [31:0] data, input longint now);
  if (data[30:9] != 0) fail($sformatf("EVENT %08x has bits set outside its fields", data));
  if (trace) $display("%0d: EVENT %08x", now, data);
  events_received++;
  events_by_flow[data[7:0]][data[8]]++;
  void'(match_event(data, now));
endfunction

function automatic bit match_event(input logic [31:0] data, input longint now);
  int flow, kind;
  key_job oldest;
  waiting_event entry;
  flow = data[7:0];
  kind = data[8];
  oldest = null;
  foreach (jobs[i])
    if (jobs[i].flow == flow && jobs[i].kind == (kind ? JOB_INSTALL : JOB_DERIVE) && jobs[i].confirmed == NEVER
        && oldest == null)
      oldest = jobs[i];

  // the queue is emptied only once the core reset has crossed
  if (oldest == null && $realtime < stale_until_ns)
    foreach (stale_jobs[i])
      if (stale_jobs[i].flow == flow && stale_jobs[i].kind == (kind ? JOB_INSTALL : JOB_DERIVE)
          && stale_jobs[i].confirmed == NEVER && oldest == null)
        oldest = stale_jobs[i];
  if (oldest == null) begin
    entry = new;
    entry.data = data;
    entry.read_at = now;
    waiting_events.push_back(entry);
    return 0;
  end
  oldest.confirmed = now;
  jobs_dirty = 1;
  return 1;
endfunction

task automatic pop_event(output bit found, output logic [31:0] data);
  bit error;
  apb_read(ADDRESS_EVENT, data, error);
  if (error) fail("EVENT read ended with pslverr");
  found = data[31];
  if (!found && data != 0) fail($sformatf("empty EVENT read returned %08x", data));
endtask

initial begin
  event_polling = 0;
  clear_event_counts();
  fork
    forever begin
      logic [31:0] data;
      bit found;
      repeat (12) @(posedge pclk);
      if (event_polling && presetn && !apb_hold) pop_event(found, data);
    end
  join_none
end

task automatic wait_event(input int flow, input int kind, input int previous, input int limit_cycles = 20000);
  longint limit;
  limit = clk_cycle + limit_cycles;
  while (events_by_flow[flow][kind] <= previous) begin
    @(posedge clk);
    if (clk_cycle > limit) begin
      fail($sformatf("no completion EVENT of kind %0d for %s within %0d cycles", kind, flow_text(flow),
                     limit_cycles));
      return;
    end
  end
endtask

// commands

task automatic wait_command_idle(output longint done_at);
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
  done_at = clk_cycle;
endtask

task automatic write_secret(input logic [255:0] secret);
  for (int i = 0; i < 8; i++) apb_write_ok(ADDRESS_SECRET + 12'(4 * i), secret[32*i +: 32]);
endtask

// Writes CMD and follows the command to its end; returns 0 when refused.
task automatic issue_command(input int op, input int flow, output bit accepted, input bit wait_done = 1);
  flow_command command;
  longint done_at;
  bit error;
  int resets_before;
  wait_command_idle(done_at);
  resets_before = core_resets;
  apb_write(ADDRESS_CMD, 32'(op) | (32'(flow) << 8), error);
  accepted = !error;
  if (!accepted) return;
  command = new;
  command.op = op;
  command.issued = clk_cycle;
  command.done_by = NEVER;
  command.optional_command = core_resets != resets_before;
  command.after_record = 0;
  command.epoch = 0;
  if (op == OP_INSTALL) begin
    command.epoch = installed_secrets[flow].size() - 1;
  end
  if (op == OP_INSTALL || op == OP_RETIRE) flow_commands[flow].push_back(command);
  if (trace) $display("%0d: command %0d for %s written", clk_cycle, op, flow_text(flow));
  if (!wait_done) return;
  wait_command_idle(done_at);
  finish_command(command, flow, done_at);
  if (trace) $display("%0d: command %0d for %s done", clk_cycle, op, flow_text(flow));
endtask

function automatic void finish_command(input flow_command command, input int flow, input longint done_at);
  command.done_by = done_at;
  case (command.op)
    OP_INSTALL: begin
      end_jobs_before(flow, command.issued, done_at);
      void'(register_job(flow, JOB_INSTALL, command.epoch, 0, done_at));
    end
    OP_RETIRE: end_jobs_before(flow, command.issued, done_at);
    default: ;
  endcase
endfunction

// the malformed count has been read back, so the retire after it is done
function automatic void confirm_retire_after_fault(input int flow);
  for (int i = 0; i < flow_commands[flow].size(); i++)
    if (flow_commands[flow][i].op == OP_BAD && flow_commands[flow][i].done_by == NEVER)
      flow_commands[flow][i].done_by = clk_cycle;
endfunction

task automatic install(input int flow, input logic [255:0] secret = '0);
  bit accepted;
  if (secret == '0) secret = random_secret();
  write_secret(secret);
  installed_secrets[flow].push_back(secret);
  issue_command(OP_INSTALL, flow, accepted);
  if (!accepted) begin
    fail($sformatf("INSTALL of %s refused", flow_text(flow)));
    void'(installed_secrets[flow].pop_back());
  end
endtask

task automatic retire(input int flow);
  bit accepted;
  issue_command(OP_RETIRE, flow, accepted);
  if (!accepted) fail($sformatf("RETIRE of %s refused", flow_text(flow)));
endtask

// callers keep the streams idle around it, because the limit is global
task automatic set_limit(input logic [63:0] limit);
  bit accepted;
  apb_write_ok(ADDRESS_LIMIT_LO, limit[31:0]);
  apb_write_ok(ADDRESS_LIMIT_HI, limit[63:32]);
  issue_command(OP_SET_LIMIT, 0, accepted);
  if (!accepted) fail("SET_LIMIT refused");
  else sequence_limit = limit;
endtask

task automatic clear_errors();
  bit accepted;
  issue_command(OP_CLEAR_ERRORS, 0, accepted);
  if (!accepted) fail("CLEAR_ERRORS refused");
  else reset_error_model();
endtask

// a flow installed, switched to its installed keys and derived ahead
task automatic bring_up(input int flow);
  int installs, derives;
  installs = events_by_flow[flow][1];
  derives = events_by_flow[flow][0];
  install(flow);
  wait_event(flow, 1, installs);
  send_record(flow, random_range(1, 40));
  wait_event(flow, 0, derives);
endtask

// error registers against the model
task automatic check_error_registers();
  logic [31:0] value;
  if (!error_counts_exact) return;
  apb_read_ok(ADDRESS_ERR_DROP, value);
  if (value[15:0] != 16'(expected_drop_count) || (expected_drop_count > 0 && value[23:16] != 8'(expected_drop_flow)))
    fail($sformatf("ERR_DROP is %08x, expected count %0d, flow %0d", value, expected_drop_count, expected_drop_flow));
  apb_read_ok(ADDRESS_ERR_MALFORMED, value);
  if (value[15:0] != 16'(expected_malformed_count)
      || (expected_malformed_count > 0 && value[23:16] != 8'(expected_malformed_flow)))
    fail($sformatf("ERR_MALFORMED is %08x, expected count %0d, flow %0d", value, expected_malformed_count,
                   expected_malformed_flow));
  apb_read_ok(ADDRESS_ERR_OVERFLOW, value);
  if (value[15:0] != 16'(expected_overflow_count)
      || (expected_overflow_count > 0 && value[23:16] != 8'(expected_overflow_flow)))
    fail($sformatf("ERR_OVERFLOW is %08x, expected count %0d, flow %0d", value, expected_overflow_count,
                   expected_overflow_flow));
  apb_read_ok(ADDRESS_ERR_STATUS, value);
  if (value[2:0] != {expected_overflow_count > 0, expected_malformed_count > 0, expected_drop_count > 0})
    fail($sformatf("ERR_STATUS is %08x, expected drop %0d, malformed %0d, overflow %0d", value,
                   expected_drop_count > 0, expected_malformed_count > 0, expected_overflow_count > 0));
endtask

// flows with a key schedule job that may still run

bit flow_jobs_busy [FLOWS];

always @(posedge clk)
  if (clk_cycle % 16 == 0) begin
    foreach (flow_jobs_busy[f]) flow_jobs_busy[f] = 0;
    foreach (jobs[i]) if (job_known_done(jobs[i]) > clk_cycle) flow_jobs_busy[jobs[i].flow] = 1;
  end

// resets

bit core_reset_seen;
bit apb_reset_seen;

task automatic core_reset(input real hold_ns = RESET_NS, input real offset_ns = 0.0);
  #(offset_ns);
  rst_n = 0;
  core_resets++;
  stale_jobs = jobs;
  stale_until_ns = $realtime + 6 * PCLK_PERIOD_NS;
  flush_driver();
  reset_scoreboard();
  #(hold_ns);
  rst_n = 1;
endtask

// protocol checks

logic rst_n_before;
logic m_valid_before;
logic m_ready_before;
logic [127:0] m_data_before;
logic [15:0] m_keep_before;
logic [9:0] m_user_before;
logic m_last_before;

initial begin
  core_resets = 0;
  stale_until_ns = 0.0;
  core_reset_seen = 0;
  apb_reset_seen = 0;
  rst_n_before = 0;
  m_valid_before = 0;
  m_ready_before = 0;
end

// The port checks start once the first reset has acted. From then on a
// reset must clear the ports at its first clock edge, although it is
// asserted between edges.
always @(posedge clk) begin
  if (!rst_n) core_reset_seen <= 1;
  if (core_reset_seen) begin
    if ($isunknown({s_axis_tready, m_axis_tvalid}))
      fail($sformatf("s_axis_tready %b or m_axis_tvalid %b unknown", s_axis_tready, m_axis_tvalid));
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tkeep, m_axis_tuser, m_axis_tlast}))
      fail("m_axis control unknown while m_axis_tvalid is set");
    if (!rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b while rst_n is low", s_axis_tready, m_axis_tvalid));
    if (rst_n && rst_n_before && m_valid_before && !m_ready_before
        && (!m_axis_tvalid || m_axis_tdata != m_data_before || m_axis_tkeep != m_keep_before
            || m_axis_tuser != m_user_before || m_axis_tlast != m_last_before))
      fail("m_axis beat changed or was withdrawn while m_axis_tready was low");
  end
  rst_n_before <= rst_n;
  m_valid_before <= m_axis_tvalid;
  m_ready_before <= m_axis_tready;
  m_data_before <= m_axis_tdata;
  m_keep_before <= m_axis_tkeep;
  m_user_before <= m_axis_tuser;
  m_last_before <= m_axis_tlast;
end

always @(posedge pclk) begin
  if (!presetn) apb_reset_seen <= 1;
  if (apb_reset_seen) begin
    if ($isunknown({apb_pready, irq}) || (apb_psel && apb_penable && apb_pready && $isunknown({apb_pslverr, apb_prdata})))
      fail($sformatf("apb_pready %b, irq %b or read data unknown", apb_pready, irq));
    if (!presetn && (apb_pready !== 1'b0 || apb_prdata !== 32'h0 || apb_pslverr !== 1'b0 || irq !== 1'b0))
      fail($sformatf("while presetn is low: pready %b, prdata %08x, pslverr %b, irq %b", apb_pready, apb_prdata,
                     apb_pslverr, irq));
  end
end

// watchdog

longint run_limit_cycles;

initial begin
  run_limit_cycles = 400000;
  fork
    forever begin
      @(posedge clk);
      if (clk_cycle % 1024 == 0) check_waiting_events(0);
      if (clk_cycle > run_limit_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, run_limit_cycles));
        finish_run();
      end
    end
  join_none
end

function automatic void finish_run();
  check_waiting_events(1);
  if (error_count == 0) begin
    $display("records checked %0d, dropped %0d, events %0d", records_checked, records_dropped, events_received);
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d failures in test %s", error_count, test_name);
  end
  $finish;
endfunction

`include "ktx_tests.svh"

// main

bit setup_done;

initial begin
  int seed;
  setup_done = 0;
  rst_n = 0;
  presetn = 0;
  error_count = 0;
  seed = 1;
  void'($value$plusargs("seed=%d", seed));
  random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
  if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  trace = $test$plusargs("trace");

  build_sbox();
  check_model_vectors("tests/cases/model_vectors.hex");
  error_count += vector_failures;
  reset_flow_model();
  reset_error_model();

  // both resets, then clocks settle
  repeat (RESET_CYCLES + 2) @(posedge pclk);
  presetn = 1;
  rst_n = 1;
  repeat (40) @(posedge clk);
  repeat (4) @(posedge pclk);

  setup_done = 1;
  if (!(test_name inside {"workload", "update", "errors", "stalls", "apb", "flows", "flag_banks", "reset_core",
                          "reset_apb", "reset_both"})) begin
    fail($sformatf("unknown test %s", test_name));
    finish_run();
  end
end

// Each test runs in a process of its own, so that no compiled process grows
// too large.

initial begin
  wait (setup_done);
  if (test_name == "workload") begin
    test_workload();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "update") begin
    test_update();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "errors") begin
    test_errors();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "stalls") begin
    test_stalls();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "apb") begin
    test_apb();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "flows") begin
    test_flows();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "flag_banks") begin
    test_flag_banks();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "reset_core") begin
    test_reset_core();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "reset_apb") begin
    test_reset_apb();
    finish_run();
  end
end

initial begin
  wait (setup_done);
  if (test_name == "reset_both") begin
    test_reset_both();
    finish_run();
  end
end

endmodule
