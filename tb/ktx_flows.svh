// Flow flags as the context manager keeps them. Where the order of a record
// start against a command or a key schedule completion is decided by timing,
// every order that the rules allow is kept as a separate state, and the
// output record picks among them.

localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
localparam int UPDATE_BOUND = 1400;
localparam int FLOWS = 256;
localparam int MAX_LENGTH = 16384;
localparam logic [15:0] NO_KEYS = 16'hffff;

localparam int JOB_NONE = 0;
localparam int JOB_DERIVE = 1;
localparam int JOB_INSTALL = 2;

localparam int OP_INSTALL = 1;
localparam int OP_RETIRE = 2;
localparam int OP_SET_LIMIT = 3;
localparam int OP_CLEAR_ERRORS = 4;
localparam int OP_BAD = 8;

typedef struct packed {
  logic valid;
  logic live;
  logic next_ready;
  logic [1:0] pending;
  logic [1:0] job;
  logic bad_due;
  logic [15:0] command_position;
  logic [15:0] live_epoch;
  logic [15:0] live_index;
  logic [15:0] next_epoch;
  logic [15:0] next_index;
  logic [63:0] sequence_number;
} flow_state_t;

typedef struct packed {
  logic dropped;
  logic generation;
  logic overflow;
  logic [15:0] epoch;
  logic [15:0] index;
  logic [63:0] sequence_number;
} outcome_t;

class flow_command;
  int op;
  int epoch;
  longint issued;
  longint done_by;
  bit optional_command;
  int after_record;
endclass

class key_job;
  int flow;
  int kind;
  int epoch;
  int index;
  longint start;
  longint confirmed;
  longint ended;
  longint deadline;
endclass

class input_record;
  int id;
  int flow;
  int length;
  logic [7:0] content_type;
  bit update;
  bit first_fault;
  bit malformed;
  bit full_size;
  int beats;
  int end_beat;
  int hole_beat;
  int first_gap;
  byte_string_t plaintext;
  longint accepted;
  longint output_start;
  int output_generation;
endclass

class candidate;
  outcome_t outcome;
  flow_state_t after[$];
  byte_string_t record;
endclass

flow_state_t flow_states [FLOWS][$];
flow_command flow_commands [FLOWS][$];
logic [255:0] installed_secrets [FLOWS][$];
key_job jobs[$];
bit jobs_dirty;
logic [63:0] sequence_limit;

// keys of each secret in a chain, computed once
typedef struct packed {
  logic [255:0] secret;
  logic [127:0] key;
  logic [95:0] iv;
} chain_keys_t;

chain_keys_t chain_cache [longint];

function automatic longint chain_key(input int flow, input int epoch, input int index);
  return (longint'(flow) << 40) | (longint'(epoch) << 20) | longint'(index);
endfunction

function automatic chain_keys_t chain_lookup(input int flow, input int epoch, input int index);
  chain_keys_t entry;
  longint id;
  id = chain_key(flow, epoch, index);
  if (chain_cache.exists(id)) return chain_cache[id];
  if (index == 0) entry.secret = installed_secrets[flow][epoch];
  else entry.secret = next_secret(chain_lookup(flow, epoch, index - 1).secret);
  entry.key = traffic_key(entry.secret);
  entry.iv = traffic_iv(entry.secret);
  chain_cache[id] = entry;
  return entry;
endfunction

function automatic flow_state_t reset_flow_state();
  flow_state_t state;
  state = '0;
  state.live_epoch = NO_KEYS;
  state.live_index = NO_KEYS;
  state.next_epoch = NO_KEYS;
  state.next_index = NO_KEYS;
  return state;
endfunction

function automatic void reset_flow_model();
  for (int f = 0; f < FLOWS; f++) begin
    flow_states[f] = '{reset_flow_state()};
    flow_commands[f] = {};
  end
  jobs = {};
  jobs_dirty = 1;
  sequence_limit = '0;
endfunction

// key schedule jobs

function automatic key_job find_job(input int flow, input int kind, input int epoch, input int index);
  foreach (jobs[i])
    if (jobs[i].flow == flow && jobs[i].kind == kind && jobs[i].epoch == epoch && jobs[i].index == index)
      return jobs[i];
  return null;
endfunction

function automatic key_job register_job(input int flow, input int kind, input int epoch, input int index,
                                        input longint start);
  key_job job;
  job = find_job(flow, kind, epoch, index);
  if (job != null) return job;
  job = new;
  job.flow = flow;
  job.kind = kind;
  job.epoch = epoch;
  job.index = index;
  job.start = start;
  job.confirmed = NEVER;
  job.ended = NEVER;
  job.deadline = NEVER;
  jobs.push_back(job);
  jobs_dirty = 1;
  return job;
endfunction

// A job that had no other job before it ends within the bound of its start.
// One that waited may also be passed by every job that starts while it waits.
function automatic void update_deadlines();
  longint finish_k;
  int earlier;
  if (!jobs_dirty) return;
  jobs_dirty = 0;
  foreach (jobs[j]) begin
    earlier = 0;
    for (int k = 0; k < j; k++) begin
      finish_k = jobs[k].confirmed;
      if (jobs[k].ended < finish_k) finish_k = jobs[k].ended;
      if (jobs[k].deadline < finish_k) finish_k = jobs[k].deadline;
      if (finish_k > jobs[j].start) earlier++;
    end
    jobs[j].deadline = jobs[j].start + longint'(UPDATE_BOUND) * (earlier + 1);
    if (earlier > 0)
      for (int k = j + 1; k < jobs.size(); k++)
        if (jobs[k].start < jobs[j].deadline) jobs[j].deadline += UPDATE_BOUND;
  end
endfunction

function automatic longint job_known_done(input key_job job);
  longint known;
  if (job == null) return NEVER;
  update_deadlines();
  known = job.confirmed;
  if (job.ended < known) known = job.ended;
  if (job.deadline < known) known = job.deadline;
  return known;
endfunction

function automatic key_job state_job(input int flow, input flow_state_t state);
  if (state.job == JOB_NONE) return null;
  return find_job(flow, state.job, state.next_epoch, state.next_index);
endfunction

// A command that waits for an active job, or cancels a queued one, ends
// every job of its flow that existed when it was written.
function automatic void end_jobs_before(input int flow, input longint issued, input longint done_by);
  foreach (jobs[i])
    if (jobs[i].flow == flow && jobs[i].start < issued && jobs[i].ended > done_by) begin
      jobs[i].ended = done_by;
      jobs_dirty = 1;
    end
endfunction

// state steps

function automatic flow_state_t complete_job(input flow_state_t state);
  flow_state_t next;
  next = state;
  if (state.job == JOB_INSTALL) begin
    next.valid = 1;
    next.pending = 1;
  end
  next.next_ready = 1;
  next.job = JOB_NONE;
  return next;
endfunction

function automatic flow_state_t apply_command(input flow_state_t state, input flow_command command);
  flow_state_t next;
  next = state;
  next.command_position++;
  case (command.op)
    OP_INSTALL: begin
      next.valid = 0;
      next.pending = 0;
      next.next_ready = 0;
      next.job = JOB_INSTALL;
      next.next_epoch = 16'(command.epoch);
      next.next_index = 0;
    end
    OP_RETIRE, OP_BAD: begin
      next.valid = 0;
      next.next_ready = 0;
      next.pending = 0;
      next.job = JOB_NONE;
      if (command.op == OP_BAD) next.bad_due = 0;
    end
    default: ;
  endcase
  return next;
endfunction

// commands of a flow run in order, so a later one known done forces this one
function automatic bit command_forced(input int flow, input flow_state_t state, input input_record record);
  flow_command command;
  for (int i = state.command_position; i < flow_commands[flow].size(); i++) begin
    command = flow_commands[flow][i];
    if (command.done_by < record.accepted && command.after_record < record.id) return 1;
  end
  return 0;
endfunction

function automatic bit state_admissible(input int flow, input flow_state_t state, input input_record record);
  if (state.job != JOB_NONE && job_known_done(state_job(flow, state)) < record.accepted) return 0;
  if (command_forced(flow, state, record)) return 0;
  return 1;
endfunction

function automatic bit state_seen(input flow_state_t list[$], input flow_state_t state);
  foreach (list[i]) if (list[i] == state) return 1;
  return 0;
endfunction

// every state the flow can be in at the record's start
function automatic void expand_states(input int flow, input input_record record, input longint now,
                                      ref flow_state_t result[$]);
  flow_state_t frontier[$];
  flow_state_t seen[$];
  flow_state_t state, next;
  flow_command command;
  frontier = flow_states[flow];
  result = {};
  while (frontier.size() > 0 && seen.size() < 64) begin
    state = frontier.pop_front();
    if (state_seen(seen, state)) continue;
    seen.push_back(state);
    if (state_admissible(flow, state, record)) result.push_back(state);

    if (state.job != JOB_NONE) frontier.push_back(complete_job(state));

    if (state.command_position < flow_commands[flow].size()) begin
      command = flow_commands[flow][state.command_position];
      if (command.issued < now && command.after_record < record.id) begin
        if (command.op != OP_BAD || state.bad_due) frontier.push_back(apply_command(state, command));
        if (command.optional_command || (command.op == OP_BAD && !state.bad_due)) begin
          next = state;
          next.command_position++;
          frontier.push_back(next);
        end
      end
    end
  end
endfunction

// record start, by the flag writer table of the specification
function automatic void apply_record(input flow_state_t state, input input_record record,
                                     output flow_state_t after, output outcome_t outcome);
  logic switch_now, request;
  logic [1:0] remaining;
  logic [63:0] used;
  after = state;
  outcome = '0;
  if (record.first_fault || !state.valid) begin
    outcome.dropped = 1;
    return;
  end

  switch_now = state.pending != 0 && state.next_ready;
  used = switch_now ? 64'd0 : state.sequence_number;
  outcome.generation = state.live ^ switch_now;
  outcome.sequence_number = used;
  outcome.epoch = switch_now ? state.next_epoch : state.live_epoch;
  outcome.index = switch_now ? state.next_index : state.live_index;
  after.sequence_number = used + 1;
  remaining = state.pending - 2'(switch_now);
  request = record.update || (sequence_limit != 0 && used >= sequence_limit - 1 && remaining == 0);
  outcome.overflow = record.update && remaining == 3;
  after.pending = (remaining == 3) ? 2'd3 : remaining + 2'(request);
  if (switch_now) begin
    after.live = !state.live;
    after.next_ready = 0;
    after.live_epoch = state.next_epoch;
    after.live_index = state.next_index;
    if (state.job == JOB_NONE) begin
      after.job = JOB_DERIVE;
      after.next_epoch = state.next_epoch;
      after.next_index = state.next_index + 1;
    end
  end
  if (record.malformed) after.bad_due = 1;
endfunction
