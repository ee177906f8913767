// common steps

task automatic wait_jobs_done(input int flow, input int limit_cycles = 30000);
  longint limit;
  limit = clk_cycle + limit_cycles;
  wait_cycles(17);
  while (flow_jobs_busy[flow]) begin
    if (clk_cycle > limit) begin
      fail($sformatf("key schedule jobs of %s not done within %0d cycles", flow_text(flow), limit_cycles));
      return;
    end
    wait_cycles(16);
  end
endtask

task automatic wait_accepted(input input_record record, input int limit_cycles = 50000);
  longint limit;
  limit = clk_cycle + limit_cycles;
  while (record.accepted == NEVER) begin
    @(posedge clk);
    if (clk_cycle > limit) begin
      fail($sformatf("record %0d of %s not accepted within %0d cycles", record.id, flow_text(record.flow),
                     limit_cycles));
      return;
    end
  end
endtask

localparam int UNUSED_FLOW = 250;

function automatic void send_bad_record(input int flow, input int which);
  if (which % 2 == 0) void'(queue_record(flow, 0, 0, 8'd23));
  else void'(queue_record(UNUSED_FLOW, 1, 1, 8'd23));
endfunction

// The derivation starts at the record that switches. Probes of one byte
// follow at a fixed spacing, so the pipeline is empty when each arrives. The
// first probe carries a request, and the first probe that switches shows when
// the next keys were ready, by its first output beat, since a probe that starts
// before then waits for the keys.
task automatic measure_update(input int flow, input bit flood, output int cycles);
  input_record start, switched;
  input_record probes[$];
  int derives, spacing, bad;
  longint limit;
  derives = events_by_flow[flow][0];
  spacing = 24;
  bad = 0;
  void'(queue_record(flow, 5, 1, 8'd22));
  start = queue_record(flow, 20, 0, 8'd23);
  wait_accepted(start);
  if (flood) repeat (16) send_bad_record(flow, bad++);
  probes.push_back(queue_record(flow, 1, 1, 8'd23));
  switched = null;
  limit = start.accepted + 2 * UPDATE_BOUND;
  while (switched == null && clk_cycle < limit) begin
    if (flood) repeat (4) send_bad_record(flow, bad++);
    wait_cycles(spacing);
    probes.push_back(queue_record(flow, 1, 0, 8'd23));
    if (start.output_start != NEVER)
      foreach (probes[i])
        if (switched == null && probes[i].output_start != NEVER
            && probes[i].output_generation != start.output_generation)
          switched = probes[i];
  end
  wait_idle();
  switched = null;
  foreach (probes[i])
    if (switched == null && probes[i].output_start != NEVER && probes[i].output_generation != start.output_generation)
      switched = probes[i];
  if (switched == null) begin
    fail($sformatf("no probe of %s switched within %0d cycles of the derivation start", flow_text(flow),
                   2 * UPDATE_BOUND));
    cycles = 2 * UPDATE_BOUND;
    return;
  end
  cycles = int'(switched.output_start - start.output_start);
  $display("update of %s: derivation started by record %0d, output at cycle %0d, first probe on the new keys accepted at cycle %0d, output at cycle %0d, probe spacing %0d",
           flow_text(flow), start.id, start.output_start, switched.accepted, switched.output_start, spacing);
  wait_event(flow, 0, derives + 1);
endtask

// Serves the flow's pending requests, so that the next request is the only one.
task automatic settle(input int flow);
  bit busy;
  for (int round = 0; round < 5; round++) begin
    wait_jobs_done(flow);
    busy = 0;
    for (int i = 0; i < flow_states[flow].size(); i++) if (flow_states[flow][i].pending != 0) busy = 1;
    if (!busy) return;
    send_record(flow, 10);
    wait_idle();
  end
  fail($sformatf("%s still has requests pending", flow_text(flow)));
endtask

// The switch must fall exactly on the record after the request.
function automatic void expect_switch(input input_record earlier, input input_record later, input string name);
  if (earlier.output_start == NEVER || later.output_start == NEVER)
    fail($sformatf("%s: record %0d or %0d gave no output", name, earlier.id, later.id));
  else if (earlier.output_generation == later.output_generation)
    fail($sformatf("%s: record %0d did not switch to the next generation", name, later.id));
endfunction

// workload

task automatic test_workload();
  int flows [4] = '{1, 2, 3, 4};
  int pattern [10] = '{1, 2, 3, 1, 1, 2, 3, 1, 2, 3};
  int update_cycles, derives;
  input_record records[$];
  longint first_cycle, last_cycle;
  real mbps;
  run_limit_cycles = 120000;
  event_polling = 1;

  // four flows, installed together
  foreach (flows[i]) install(flows[i]);
  foreach (flows[i]) wait_event(flows[i], 1, 0);
  foreach (flows[i]) send_record(flows[i], 64 + 16 * i);
  foreach (flows[i]) wait_event(flows[i], 0, 0);
  wait_idle();

  measure_update(4, 0, update_cycles);
  $display("FIGURE update_cycles %0d", update_cycles);
  if (update_cycles > UPDATE_BOUND) fail($sformatf("key update took %0d cycles", update_cycles));

  // back-to-back full-size records, with one key update on flow 1
  derives = events_by_flow[1][0];
  foreach (pattern[i]) records.push_back(queue_record(pattern[i], MAX_LENGTH, i == 3, 8'd23));
  wait_idle(200);
  expect_switch(records[3], records[4], "key update in the workload");
  if (full_size_records.size() < 9) begin
    fail($sformatf("only %0d full-size records came out", full_size_records.size()));
    return;
  end
  first_cycle = full_size_records[1].output_start;
  last_cycle = full_size_records[8].output_start;
  mbps = 7.0 * MAX_LENGTH * 8.0 / (real'(last_cycle - first_cycle) * clk_period_ns) * 1000.0;
  $display("full-size records: second at cycle %0d, ninth at cycle %0d, %0d cycles a record", first_cycle,
           last_cycle, (last_cycle - first_cycle) / 7);
  $display("FIGURE throughput_mbps %0.1f", mbps);
  $display("FIGURE workload_start_ns %0.1f", real'(first_cycle) * clk_period_ns);
  $display("FIGURE workload_end_ns %0.1f", real'(last_cycle) * clk_period_ns);
  wait_event(1, 0, derives);
  check_error_registers();
endtask

// key update rules

task automatic test_update();
  input_record first, second, third;
  input_record records[$];
  int derives, installs, duration, offset, switched;
  bit accepted;
  run_limit_cycles = 400000;
  event_polling = 1;

  // R1: a KeyUpdate record followed at once by 2 KB of data
  bring_up(3);
  derives = events_by_flow[3][0];
  first = queue_record(3, 5, 1, 8'd22);
  second = queue_record(3, 2048, 0, 8'd23);
  wait_idle();
  expect_switch(first, second, "R1");

  // a KeyUpdate record and a full beat of the same flow back to back
  wait_event(3, 0, derives);
  first = queue_record(3, 48, 1, 8'd22);
  second = queue_record(3, 16, 0, 8'd23);
  wait_idle();
  expect_switch(first, second, "back-to-back update");

  // R2: install with a request pending
  bring_up(5);
  derives = events_by_flow[5][0];
  send_record(5, 5, 1);
  send_record(5, 30);
  send_record(5, 7, 1);
  wait_idle();
  installs = events_by_flow[5][1];
  install(5);
  wait_event(5, 1, installs);
  first = queue_record(5, 33, 0, 8'd23);
  second = queue_record(5, 33, 0, 8'd23);
  wait_idle();
  if (first.output_start == NEVER) fail("R2: record after an install with a request pending was dropped");

  // R2: install while a derivation runs
  bring_up(6);
  send_record(6, 5, 1);
  first = queue_record(6, 40, 0, 8'd23);
  wait_accepted(first);
  installs = events_by_flow[6][1];
  install(6);
  wait_event(6, 1, installs);
  send_record(6, 17);
  send_record(6, 18);
  wait_idle();

  // R2: install after retire
  bring_up(7);
  retire(7);
  send_record(7, 12);
  wait_idle();
  bring_up(7);
  send_record(7, 12);
  wait_idle();

  // R2: a request on a flow that is not valid has no effect
  send_record(8, 9, 1);
  wait_idle();
  bring_up(8);
  send_record(8, 9);
  send_record(8, 9);
  wait_idle();

  // install on a flow with next_ready set, a KeyUpdate arriving while it runs
  bring_up(9);
  installed_secrets[9].push_back(random_secret());
  write_secret(installed_secrets[9][$]);
  installs = events_by_flow[9][1];
  fork
    issue_command(OP_INSTALL, 9, accepted);
    begin
      for (int i = 0; i < 40; i++) begin
        send_record(9, random_range(1, 40), i % 7 == 3);
        wait_cycles(random_range(10, 40));
      end
    end
  join
  if (!accepted) fail("INSTALL of flow 9 refused");
  wait_event(9, 1, installs);
  // lengths that no record above has: where a drop is allowed, the scoreboard
  // gives an output to the first record of the same flow and length
  send_record(9, 50);
  send_record(9, 51, 1);
  send_record(9, 52);
  wait_idle();
  settle(9);

  // sequence limit: the record at limit - 1 is the KeyUpdate message
  bring_up(10);
  set_limit(64'd6);
  for (int i = 1; i <= 5; i++) records.push_back(queue_record(10, 10 + i, i == 5, i == 5 ? 8'd22 : 8'd23));
  records.push_back(queue_record(10, 16, 0, 8'd23));
  wait_idle();
  expect_switch(records[4], records[5], "sequence limit");
  wait_jobs_done(10);
  records = {};
  for (int i = 1; i <= 6; i++) records.push_back(queue_record(10, 20 + i, 0, 8'd23));
  wait_idle();
  expect_switch(records[4], records[5], "sequence limit without KeyUpdate");
  set_limit(64'd0);

  // overflow: four requests while one derivation runs, then three switches
  bring_up(14);
  derives = events_by_flow[14][0];
  send_record(14, 5, 1);
  send_record(14, 8);
  for (int i = 0; i < 4; i++) send_record(14, 3, 1);
  wait_idle();
  for (int i = 0; i < 3; i++) begin
    wait_event(14, 0, derives + i);
    first = queue_record(14, 4, 0, 8'd23);
    wait_idle();
  end
  wait_event(14, 0, derives + 3);
  send_record(14, 4);
  wait_idle();

  // completion events left unread
  settle(3);
  event_polling = 0;
  for (int i = 0; i < 10; i++) begin
    int flow;
    flow = i % 2 == 0 ? 3 : 9;
    first = queue_record(flow, 5, 1, 8'd22);
    second = queue_record(flow, 40, 0, 8'd23);
    wait_idle();
    expect_switch(first, second, $sformatf("update %0d with events unread", i));
    wait_cycles(UPDATE_BOUND + 200);
  end
  event_polling = 1;
  wait_cycles(3000);

  // R4: a record start against the end of a derivation, at every cycle offset.
  // The third record follows a KeyUpdate, so it must leave on the next
  // generation at every offset (RFC 8446, section 4.6.3)
  bring_up(11);
  measure_update(11, 0, duration);
  switched = 0;
  for (int k = 0; k < 28; k++) begin
    derives = events_by_flow[11][0];
    first = queue_record(11, 5, 1, 8'd22);
    second = queue_record(11, 3, 0, 8'd23);
    send_record(11, 2, 1);
    wait_accepted(second);
    offset = duration - 26 + k;
    while (clk_cycle < second.accepted + offset) @(posedge clk);
    third = queue_record(11, 4, 0, 8'd23);
    wait_idle(100);
    wait_event(11, 0, derives);
    if (third.output_generation != second.output_generation) switched++;
    if (third.output_generation == second.output_generation) begin
      send_record(11, 6);
      wait_idle(100);
    end
    wait_event(11, 0, derives + 1);
  end
  $display("record start against the end of a derivation: %0d of 28 offsets switched", switched);
  if (switched != 28) fail($sformatf("%0d of 28 records after a KeyUpdate left on the old keys", 28 - switched));

  // R4: a request and a switch against an install, 4 cycles apart, then
  // cycle by cycle across the first offset that came too late
  bring_up(12);
  switched = 0;
  offset = 0;
  for (int k = 0; k < 37; k++) begin
    int delay;
    delay = k < 25 ? 50 + 4 * k : 50 + 4 * (offset - 2) + (k - 25);
    installs = events_by_flow[12][1];
    derives = events_by_flow[12][0];
    installed_secrets[12].push_back(random_secret());
    write_secret(installed_secrets[12][$]);
    fork
      issue_command(OP_INSTALL, 12, accepted);
      begin
        wait_cycles(delay);
        first = queue_record(12, 5, 1, 8'd22);
        second = queue_record(12, 3, 0, 8'd23);
      end
    join
    if (!accepted) fail("INSTALL of flow 12 refused");
    wait_idle(100);
    if (k < 25 && second.output_start != NEVER) switched++;
    if (k < 25 && second.output_start == NEVER && offset == 0) offset = k;
    wait_event(12, 1, installs);
    send_record(12, 7);
    wait_idle(100);
    wait_jobs_done(12);
  end
  $display("request and switch against an install: %0d of 25 offsets before the command", switched);
  if (switched == 0 || switched == 25) fail("the offsets did not straddle the install command");

  // R4: an install against the end of a derivation
  bring_up(13);
  for (int k = 0; k < 30; k++) begin
    installs = events_by_flow[13][1];
    installed_secrets[13].push_back(random_secret());
    write_secret(installed_secrets[13][$]);
    first = queue_record(13, 5, 1, 8'd22);
    second = queue_record(13, 3, 0, 8'd23);
    wait_accepted(second);
    while (clk_cycle < second.accepted + duration - 120 + 2 * k) @(posedge clk);
    issue_command(OP_INSTALL, 13, accepted);
    if (!accepted) fail("INSTALL of flow 13 refused");
    send_record(13, 9, 1);
    wait_event(13, 1, installs);
    send_record(13, 11);
    wait_idle(100);
    wait_jobs_done(13);
  end

  wait_cycles(2000);
  check_error_registers();
endtask

// malformed and dropped records

task automatic test_errors();
  input_record record;
  logic [31:0] value;
  int flood_cycles, expected;
  run_limit_cycles = 200000;
  event_polling = 1;
  bring_up(20);
  bring_up(21);

  // R3: tlast early, late, unpacked tkeep, and first-beat faults
  for (int kind = 0; kind < 4; kind++) begin
    case (kind)
      0: record = queue_record(20, 100, 0, 8'd23, 2);
      1: record = queue_record(20, 40, 0, 8'd23, 5);
      2: record = queue_record(20, 64, 0, 8'd23, -1, 1);
      default: record = queue_record(20, 40, 0, 8'd23, -1, 2);
    endcase
    send_record(21, 50);
    wait_idle();
    if (record.output_start == NEVER) fail($sformatf("malformed record %0d gave no output", record.id));

    // the count comes back through the mirror, then the flow is retired
    expected = expected_malformed_count;
    for (int tries = 0; tries < 50; tries++) begin
      apb_read_ok(ADDRESS_ERR_MALFORMED, value);
      if (value[15:0] >= 16'(expected)) break;
    end
    confirm_retire_after_fault(20);
    send_record(20, 30);
    send_record(21, 31);
    wait_idle();
    check_error_registers();
    bring_up(20);
  end

  send_record(21, 0);
  send_record(21, 16385);
  send_record(21, 16);
  void'(queue_record(21, 20000, 0, 8'd23, 2));
  send_record(21, 17);
  wait_idle();
  check_error_registers();
  apb_read_ok(ADDRESS_ERR_STATUS, value);
  if (value[1:0] != 2'b11) fail($sformatf("ERR_STATUS is %08x after drops and malformed records", value));
  clear_errors();
  wait_cycles(200);
  check_error_registers();

  // R5: a flood of bad records during an update
  measure_update(21, 1, flood_cycles);
  $display("FIGURE flood_update_cycles %0d", flood_cycles);
  if (flood_cycles > UPDATE_BOUND) fail($sformatf("key update under a flood of bad records took %0d cycles",
                                                  flood_cycles));
  check_error_registers();
endtask

// random backpressure

task automatic test_stalls();
  int flows [6] = '{30, 31, 32, 33, 34, 226};
  int flow, length, choice;
  run_limit_cycles = 200000;
  event_polling = 1;
  foreach (flows[i]) install(flows[i]);
  foreach (flows[i]) wait_event(flows[i], 1, 0);
  foreach (flows[i]) send_record(flows[i], random_range(1, 48));
  wait_idle();

  ready_percent = random_range(40, 80);
  input_gap_percent = 30;
  input_gap_max = 5;
  for (int i = 0; i < 360; i++) begin
    if (i % 60 == 59) ready_percent = random_range(30, 95);

    // long enough to fill the keystream buffer, so the dispatcher must wait
    if (i % 24 == 11) ready_hold = random_range(80, 400);
    choice = random_range(1, 100);
    flow = flows[random_range(0, 5)];
    if (choice <= 80) length = random_range(1, 48);
    else if (choice <= 95) length = random_range(49, 400);
    else length = random_range(401, 2000);
    choice = random_range(1, 100);
    if (choice <= 4) void'(queue_record(UNUSED_FLOW, length, 1, 8'd23, -1, -1, beat_gap()));
    else if (choice <= 6) void'(queue_record(flow, 0, 0, 8'd23, -1, -1, beat_gap()));
    else void'(queue_record(flow, length, random_range(1, 100) <= 8, 8'(random_range(20, 23)), -1, -1, beat_gap()));
    while (drive_queue.size() > 64) @(posedge clk);
  end
  wait_idle();
  ready_percent = 100;
  input_gap_percent = 0;
  wait_cycles(4 * UPDATE_BOUND);
  check_error_registers();
endtask

// register block

task automatic test_apb();
  logic [31:0] value;
  logic [255:0] secret;
  bit error, found;
  int installs;
  logic [11:0] read_only [8] = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_EVENT, ADDRESS_ERR_STATUS,
                                  ADDRESS_ERR_DROP, ADDRESS_ERR_OVERFLOW, ADDRESS_IRQ_STATUS};
  logic [11:0] unmapped [5] = '{12'h008, 12'h01c, 12'h048, 12'h100, 12'hffc};
  int bad_operations [3] = '{0, 5, 7};
  input_record record;
  run_limit_cycles = 200000;
  event_polling = 0;

  apb_read_ok(ADDRESS_ID, value);
  if (value != 32'h4b545801) fail($sformatf("ID is %08x", value));
  apb_read_ok(ADDRESS_CONFIG, value);
  if (value != 2 && value != 3) fail($sformatf("CONFIG is %08x, expected 2 or 3 lanes", value));
  foreach (unmapped[i]) begin
    apb_read(unmapped[i], value, error);
    if (!error || value != 0) fail($sformatf("read of unmapped %03x: %08x, pslverr %0d", unmapped[i], value, error));
    apb_write(unmapped[i], 32'hffffffff, error);
    if (!error) fail($sformatf("write to unmapped %03x completed without pslverr", unmapped[i]));
  end
  foreach (read_only[i]) begin
    apb_write(read_only[i], 32'h0, error);
    if (!error) fail($sformatf("write to read-only %03x completed without pslverr", read_only[i]));
  end

  // staging registers read back
  secret = random_secret();
  write_secret(secret);
  for (int i = 0; i < 8; i++) begin
    apb_read_ok(ADDRESS_SECRET + 12'(4 * i), value);
    if (value != secret[32*i +: 32]) fail($sformatf("SECRET%0d reads %08x after writing %08x", i, value,
                                                    secret[32*i +: 32]));
  end
  apb_write_ok(ADDRESS_LIMIT_LO, 32'h89abcdef);
  apb_write_ok(ADDRESS_LIMIT_HI, 32'h01234567);
  apb_read_ok(ADDRESS_LIMIT_LO, value);
  if (value != 32'h89abcdef) fail($sformatf("LIMIT_LO reads %08x", value));
  apb_read_ok(ADDRESS_LIMIT_HI, value);
  if (value != 32'h01234567) fail($sformatf("LIMIT_HI reads %08x", value));
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h7);
  apb_read_ok(ADDRESS_IRQ_ENABLE, value);
  if (value[2:0] != 3'h7) fail($sformatf("IRQ_ENABLE reads %08x", value));
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h0);

  // bad operations are refused and not executed
  foreach (bad_operations[i]) begin
    int op;
    op = bad_operations[i];
    apb_write(ADDRESS_CMD, 32'(op) | 32'h4000, error);
    if (!error) fail($sformatf("CMD op %0d completed without pslverr", op));
  end
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[1:0] != 0 || value[11:8] != 0) fail($sformatf("STATUS is %08x when idle", value));
  apb_read_ok(ADDRESS_EVENT, value);
  if (value != 0) fail($sformatf("EVENT reads %08x with nothing done", value));

  // a second command while the first is in flight is refused
  installed_secrets[40].push_back(random_secret());
  write_secret(installed_secrets[40][$]);
  begin
    flow_command command;
    longint done_at;
    apb_write(ADDRESS_CMD, 32'(OP_INSTALL) | (32'd40 << 8), error);
    if (error) fail("INSTALL of flow 40 refused");
    command = new;
    command.op = OP_INSTALL;
    command.epoch = 0;
    command.issued = clk_cycle;
    command.done_by = NEVER;
    command.optional_command = 0;
    command.after_record = 0;
    flow_commands[40].push_back(command);
    apb_write(ADDRESS_CMD, 32'(OP_RETIRE) | (32'd40 << 8), error);
    if (!error) fail("RETIRE written while INSTALL was in flight completed without pslverr");
    wait_command_idle(done_at);
    finish_command(command, 40, done_at);
  end

  // events, queue level and interrupt
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h1);
  begin
    longint limit;
    limit = clk_cycle + 5000;
    while (irq !== 1'b1 && clk_cycle < limit) @(posedge clk);
    if (irq !== 1'b1) fail("irq did not rise for the install event");
  end
  apb_read_ok(ADDRESS_IRQ_STATUS, value);
  if (value[0] != 1) fail($sformatf("IRQ_STATUS is %08x with an event queued", value));
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[11:8] != 1) fail($sformatf("STATUS level is %0d with one event", value[11:8]));
  pop_event(found, value);
  if (!found || value[8] != 1 || value[7:0] != 40) fail($sformatf("EVENT is %08x, expected install of flow 40", value));
  repeat (4) @(posedge pclk);
  if (irq !== 1'b0) fail("irq stayed high with the event queue empty");
  record = queue_record(40, 24, 0, 8'd23);
  wait_idle();
  if (record.output_start == NEVER) fail("flow 40 was not installed, or the refused RETIRE ran");

  // the queue holds eight, and the rest wait in the core
  installs = events_received;
  for (int f = 41; f < 51; f++) install(f);
  wait_cycles(6000);
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[11:8] != 8) fail($sformatf("STATUS level is %0d after ten installs, expected 8", value[11:8]));
  if (value[2]) fail("event_lost set without a reset");
  for (int i = 0; i < 12; i++) begin
    pop_event(found, value);
    wait_cycles(200);
  end
  installs = 0;
  for (int f = 41; f < 51; f++) installs += events_by_flow[f][1];
  if (installs != 10) fail($sformatf("%0d install events for 10 installs", installs));
  for (int f = 41; f < 51; f++)
    if (events_by_flow[f][1] != 1) fail($sformatf("%0d install events for %s", events_by_flow[f][1], flow_text(f)));

  // error interrupt and its clearing
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h2);
  send_record(UNUSED_FLOW, 8);
  wait_idle();
  wait_cycles(100);
  if (irq !== 1'b1) fail("irq did not rise for a dropped record");
  apb_read_ok(ADDRESS_IRQ_STATUS, value);
  if (value[1] != 1) fail($sformatf("IRQ_STATUS is %08x after a drop", value));
  check_error_registers();
  clear_errors();
  wait_cycles(100);
  if (irq !== 1'b0) fail("irq stayed high after CLEAR_ERRORS");
  check_error_registers();

  // retire and the sequence limit through commands
  event_polling = 1;
  bring_up(52);
  retire(52);
  send_record(52, 20);
  wait_idle();
  check_error_registers();
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h0);
endtask

// every flow once

// Each flow is installed and retired while its install runs, so the retire
// must wait for the job. The flow's record goes after its install event,
// when the job has surely ended, and must be dropped. The order strides over
// the flag banks.
task automatic test_flows();
  logic [255:0] secret;
  bit accepted;
  int flow, previous;
  run_limit_cycles = 250000;
  event_polling = 1;
  secret = random_secret();
  write_secret(secret);
  previous = -1;
  for (int k = 0; k < FLOWS; k++) begin
    flow = (k * 37) % FLOWS;
    installed_secrets[flow].push_back(secret);
    issue_command(OP_INSTALL, flow, accepted);
    if (!accepted) fail($sformatf("INSTALL of %s refused", flow_text(flow)));
    retire(flow);
    if (previous >= 0) begin
      wait_event(previous, 1, 0);
      send_record(previous, 1 + k % 16);
    end
    previous = flow;
  end
  wait_event(previous, 1, 0);
  send_record(previous, 16);
  wait_idle();
  for (int f = 0; f < FLOWS; f++) wait_event(f, 1, 0);
  wait_cycles(2000);
  for (int f = 0; f < FLOWS; f++)
    if (events_by_flow[f][1] != 1 || events_by_flow[f][0] != 0)
      fail($sformatf("%s posted %0d install and %0d derive events for one install", flow_text(f),
                     events_by_flow[f][1], events_by_flow[f][0]));
  check_error_registers();
endtask

// flag banks

// Waits for the event queue interrupt, then reads the event and checks it.
// Returns the pclk edge before the one at which irq rose.
task automatic take_raised_event(input int flow, input int kind, output longint reference_edge);
  logic [31:0] value;
  bit found;
  longint limit;
  limit = pclk_cycle + 500;
  do @(negedge pclk); while (irq !== 1'b1 && pclk_cycle < limit);
  reference_edge = pclk_cycle - 1;
  if (irq !== 1'b1) begin
    fail($sformatf("no event of kind %0d for %s within 500 pclk cycles", kind, flow_text(flow)));
    return;
  end
  pop_event(found, value);
  if (!found || value[8] != kind || value[7:0] != flow)
    fail($sformatf("EVENT is %08x, expected kind %0d for %s", value, kind, flow_text(flow)));
  repeat (4) @(posedge pclk);
  if (irq !== 1'b0) fail("irq stayed high with the event queue empty");
endtask

// Flow 225 is slot 1 of flag bank 7 and flow 33 is slot 1 of bank 1. A
// bank is clocked only for its own writes and event deliveries, so a write
// enable that leaks between banks shows only when an event of one bank is
// delivered in the cycle of a flag write to the same slot of another. Each
// round installs flow 225 while flow 33 sends one record, whose first beat
// is offered at a given clk edge before or after the pclk edge that precedes
// the rise of irq for the install event. The first round finds that edge, and
// a round in which irq rose at another edge is repeated. The next record of
// flow 225 must switch to the installed keys with sequence 0.
localparam int BANK_VICTIM = 225;
localparam int BANK_WRITER = 33;
localparam int BANK_FIRST_OFFSET = -28;
localparam int BANK_OFFSETS = 32;

task automatic test_flag_banks();
  input_record probe, previous, record;
  longint start, reference_edge, unused;
  real period, edge_time;
  int lead, covered, repeated, offset;
  bit accepted;
  run_limit_cycles = 200000;
  event_polling = 1;
  bring_up(BANK_WRITER);
  event_polling = 0;
  repeat (40) @(posedge pclk);
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h1);

  // the clk period as simulated, which the time precision rounds
  @(posedge clk);
  edge_time = $realtime;
  @(posedge clk);
  period = $realtime - edge_time;

  previous = null;
  lead = 0;
  covered = 0;
  repeated = 0;
  installed_secrets[BANK_VICTIM].push_back(random_secret());
  write_secret(installed_secrets[BANK_VICTIM][$]);
  while (covered < BANK_OFFSETS && repeated < 8) begin
    offset = BANK_FIRST_OFFSET + covered;
    @(negedge pclk);
    start = pclk_cycle;
    record = null;
    fork
      issue_command(OP_INSTALL, BANK_VICTIM, accepted);
      if (lead > 0) begin
        // three pclk edges ahead of the reference edge
        while (pclk_cycle < start + lead - 4) @(negedge pclk);
        @(posedge pclk);
        edge_time = $realtime + 3 * PCLK_PERIOD_NS;
        do @(posedge clk); while ($realtime < edge_time + offset * period);
        record = queue_record(BANK_WRITER, 16, 0, 8'd23);
      end
    join
    if (!accepted) fail($sformatf("INSTALL of %s refused", flow_text(BANK_VICTIM)));
    take_raised_event(BANK_VICTIM, 1, reference_edge);
    if (trace && record != null)
      $display("%0d: install event of %s, reference pclk edge %0d, record %0d of %s offered at offset %0d", clk_cycle,
               flow_text(BANK_VICTIM), reference_edge, record.id, flow_text(BANK_WRITER), offset);
    if (lead == 0) lead = int'(reference_edge - start);
    else if (reference_edge - start == lead) covered++;
    else begin
      lead = int'(reference_edge - start);
      repeated++;
    end

    probe = queue_record(BANK_VICTIM, 20, 0, 8'd23);
    wait_idle(100);
    if (probe.output_start == NEVER) fail($sformatf("record %0d after an install of %s was dropped", probe.id,
                                                    flow_text(BANK_VICTIM)));
    else if (previous != null) expect_switch(previous, probe, "record after an install");
    previous = probe;
    installed_secrets[BANK_VICTIM].push_back(random_secret());
    write_secret(installed_secrets[BANK_VICTIM][$]);
    take_raised_event(BANK_VICTIM, 0, unused);
  end
  void'(installed_secrets[BANK_VICTIM].pop_back());
  $display("install events of %s against record starts of %s: %0d clk edges from %0d, %0d rounds repeated",
           flow_text(BANK_VICTIM), flow_text(BANK_WRITER), covered, BANK_FIRST_OFFSET, repeated);
  if (covered < BANK_OFFSETS) fail("irq for the install event kept rising at other pclk edges");
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h0);
  check_error_registers();
endtask

// core reset alone

task automatic test_reset_core();
  logic [31:0] value;
  logic [255:0] secret;
  bit error;
  int flows [3] = '{60, 61, 62};
  run_limit_cycles = 200000;
  event_polling = 1;
  foreach (flows[i]) bring_up(flows[i]);
  set_limit(64'd3);

  // events waiting in the queue when the core resets are lost
  event_polling = 0;
  install(63);
  wait_cycles(3000);
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[11:8] == 0) fail("install event of flow 63 not queued");

  // mid-traffic, with a command written during the reset
  secret = random_secret();
  write_secret(secret);
  for (int i = 0; i < 12; i++) send_record(flows[i % 3], random_range(100, 600), i % 4 == 1);
  wait_cycles(400);
  fork
    core_reset(200.0, 0.37 * clk_period_ns);
    begin
      repeat (8) @(posedge pclk);
      apb_read_ok(ADDRESS_STATUS, value);
      if (!value[1]) fail($sformatf("STATUS is %08x during the core reset", value));
      apb_write(ADDRESS_CMD, 32'(OP_INSTALL) | (32'd60 << 8), error);
      if (!error) fail("CMD written during the core reset completed without pslverr");
    end
  join

  // stream and apb access in the first cycle after the reset
  send_record(60, 16);
  begin
    bit accepted;
    installed_secrets[61].push_back(secret);
    issue_command(OP_INSTALL, 61, accepted);
    if (!accepted) void'(installed_secrets[61].pop_back());
    if (accepted) $display("INSTALL written as the core reset ended was taken");
    else $display("INSTALL written as the core reset ended was refused");
  end
  wait_idle();
  wait_cycles(200);
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[1]) fail("STATUS.core_reset still set after the reset");
  if (!value[2]) fail("event_lost not set although the queue held an event at the core reset");
  apb_write_ok(ADDRESS_STATUS_CLEAR, 32'h4);
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[2]) fail("event_lost not cleared by STATUS_CLEAR");
  check_error_registers();

  // flows come back only by install, and the limit is gone
  foreach (flows[i]) send_record(flows[i], 20);
  wait_idle();
  event_polling = 1;
  foreach (flows[i]) bring_up(flows[i]);
  for (int i = 0; i < 15; i++) send_record(flows[i % 3], random_range(1, 64));
  wait_idle();
  check_error_registers();
endtask

// apb reset alone

task automatic apb_reset(input int cycles = RESET_CYCLES);
  flow_command pending[$];
  event_polling = 0;
  apb_stop();
  @(posedge pclk);
  #(PCLK_PERIOD_NS / 4.0);
  presetn = 0;
  apb_psel <= 1;
  apb_penable <= 0;
  apb_paddr <= ADDRESS_ID;
  apb_pwrite <= 0;
  @(posedge pclk);
  apb_penable <= 1;
  repeat (cycles - 1) @(posedge pclk);
  apb_psel <= 0;
  apb_penable <= 0;
  #(PCLK_PERIOD_NS / 4.0);
  presetn = 1;

  // a command cut by the reset runs at most once
  for (int f = 0; f < FLOWS; f++)
    for (int i = 0; i < flow_commands[f].size(); i++)
      if (flow_commands[f][i].done_by == NEVER && flow_commands[f][i].op != OP_BAD) begin
        flow_commands[f][i].optional_command = 1;
        pending.push_back(flow_commands[f][i]);
      end
  apb_hold = 0;
  foreach (pending[i])
    for (int f = 0; f < FLOWS; f++)
      for (int j = 0; j < flow_commands[f].size(); j++)
        if (flow_commands[f][j] == pending[i]) finish_command(pending[i], f, clk_cycle + 200);
endtask

task automatic background_traffic(input int flows[$], input int count);
  for (int i = 0; i < count; i++) begin
    send_record(flows[random_range(0, flows.size() - 1)], random_range(16, 300), random_range(1, 100) <= 5);
    wait_cycles(random_range(20, 120));
  end
endtask

task automatic test_reset_apb();
  logic [31:0] value;
  bit found;
  int flows[$] = '{70, 71};
  int duration, lost, delivered, executed;
  longint start;
  input_record probe;
  run_limit_cycles = 400000;
  event_polling = 1;
  foreach (flows[i]) bring_up(flows[i]);

  // with no event queued or in flight and every credit home, nothing is lost
  event_polling = 0;
  repeat (20) @(posedge pclk);
  do pop_event(found, value); while (found);
  repeat (40) @(posedge pclk);
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[11:8] != 0 || value[2]) fail($sformatf("STATUS is %08x before an apb reset on an idle queue", value));
  apb_reset();
  repeat (30) @(posedge pclk);
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[2]) fail("event_lost set by an apb reset that found no event queued or in flight");
  event_polling = 1;

  // mid-traffic
  fork
    background_traffic(flows, 30);
    begin
      wait_cycles(800);
      apb_reset();
      apb_read_ok(ADDRESS_ID, value);
      if (value != 32'h4b545801) fail($sformatf("ID is %08x in the first access after presetn", value));
    end
  join
  wait_idle();
  event_polling = 1;
  wait_cycles(2000);

  // each cycle of a command transfer: an install, cut k cycles after its write
  executed = 0;
  for (int k = 0; k < 8; k++) begin
    int flow;
    bit accepted;
    flow = 100 + k;
    installed_secrets[flow].push_back(random_secret());
    write_secret(installed_secrets[flow][$]);
    issue_command(OP_INSTALL, flow, accepted, 0);
    if (!accepted) fail($sformatf("INSTALL of %s refused", flow_text(flow)));
    repeat (k) @(posedge pclk);
    apb_reset();
    event_polling = 1;
    wait_cycles(2500);
    apb_read_ok(ADDRESS_STATUS, value);
    if (value[0]) fail("STATUS.cmd_busy set long after an apb reset");
    apb_write_ok(ADDRESS_STATUS_CLEAR, 32'h4);
    probe = queue_record(flow, 20, 0, 8'd23);
    send_record(flow, 21);
    wait_idle();
    if (probe.output_start != NEVER) executed++;
    if (events_by_flow[flow][1] > 1) fail($sformatf("%0d install events for %s", events_by_flow[flow][1], flow_text(flow)));
  end
  $display("command transfers cut by presetn: %0d of 8 executed", executed);

  // each cycle of an event transfer: measure the install time once, then cut around it
  event_polling = 0;
  wait_cycles(2000);
  do pop_event(found, value); while (found);
  install(120);
  start = pclk_cycle;
  forever begin
    apb_read_ok(ADDRESS_STATUS, value);
    if (value[11:8] != 0 || pclk_cycle > start + 3000) break;
  end
  duration = int'(pclk_cycle - start);
  $display("install to queued event: %0d pclk cycles", duration);
  pop_event(found, value);
  lost = 0;
  delivered = 0;
  for (int k = 0; k < 16; k++) begin
    int flow;
    flow = 121 + k;
    install(flow);
    start = pclk_cycle;
    while (pclk_cycle < start + duration - 12 + k) @(posedge pclk);
    apb_reset();
    wait_cycles(2000);
    apb_read_ok(ADDRESS_STATUS, value);
    for (int i = 0; i < 3; i++) pop_event(found, value);
    if (events_by_flow[flow][1] > 1) fail($sformatf("install event of %s delivered twice", flow_text(flow)));
    apb_read_ok(ADDRESS_STATUS, value);
    if (events_by_flow[flow][1] == 0 && !value[2])
      fail($sformatf("install event of %s lost without event_lost", flow_text(flow)));
    if (value[2]) lost++;
    if (events_by_flow[flow][1] == 1) delivered++;
    apb_write_ok(ADDRESS_STATUS_CLEAR, 32'h4);
  end
  $display("event transfers cut: %0d delivered after the reset, %0d flagged lost", delivered, lost);

  // an event already queued is not delivered after the reset
  install(140);
  wait_cycles(3000);
  apb_read_ok(ADDRESS_STATUS, value);
  if (value[11:8] != 1) fail($sformatf("STATUS level %0d before the apb reset", value[11:8]));
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h4);
  apb_reset();
  repeat (20) @(posedge pclk);
  apb_read_ok(ADDRESS_STATUS, value);
  if (!value[2]) fail("event_lost not set 20 cycles after an apb reset emptied the queue");
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h4);
  repeat (4) @(posedge pclk);
  if (irq !== 1'b1) fail("irq not raised by event_lost");
  wait_cycles(2000);
  for (int i = 0; i < 3; i++) pop_event(found, value);
  if (events_by_flow[140][1] != 0) fail("event queued before the apb reset was delivered after it");
  apb_write_ok(ADDRESS_STATUS_CLEAR, 32'h4);
  repeat (4) @(posedge pclk);
  if (irq !== 1'b0) fail("irq stayed high after event_lost was cleared");
  apb_write_ok(ADDRESS_IRQ_ENABLE, 32'h0);
  event_polling = 1;
  send_record(140, 12);
  wait_idle();
endtask

// both resets at their minimum length, from a random state

task automatic random_activity(input int flows[$], input int cycles);
  longint limit;
  limit = clk_cycle + cycles;
  fork
    while (clk_cycle < limit) begin
      send_record(flows[random_range(0, flows.size() - 1)], random_range(1, 200), random_range(1, 100) <= 10);
      wait_cycles(random_range(5, 60));
    end
    while (clk_cycle < limit) begin
      logic [31:0] value;
      case (random_range(0, 3))
        0: apb_read_ok(ADDRESS_STATUS, value);
        1: apb_read_ok(ADDRESS_ERR_DROP, value);
        2: install(flows[random_range(0, flows.size() - 1)]);
        default: apb_write_ok(ADDRESS_IRQ_ENABLE, 32'(random_range(0, 7)));
      endcase
      wait_cycles(random_range(50, 400));
    end
  join
endtask

task automatic test_reset_both();
  int flows[$] = '{80, 81, 82};
  logic [31:0] value;
  int kind;
  run_limit_cycles = 400000;
  ready_percent = 70;
  for (int round = 0; round < 6; round++) begin
    event_polling = 1;
    foreach (flows[i]) install(flows[i]);
    foreach (flows[i]) wait_jobs_done(flows[i]);
    random_activity(flows, random_range(1500, 5000));
    kind = round % 3;
    if (kind == 1) begin
      apb_reset();
    end else begin
      if (kind == 2) begin
        event_polling = 0;
        apb_stop();
        @(posedge pclk);
        #(PCLK_PERIOD_NS / 4.0);
        fork
          begin
            presetn = 0;
            repeat (RESET_CYCLES) @(posedge pclk);
            #(PCLK_PERIOD_NS / 4.0);
            presetn = 1;
          end
          core_reset(RESET_NS, random_range(1, 9) * 0.1 * clk_period_ns);
        join
        apb_hold = 0;
      end else begin
        core_reset(RESET_NS, random_range(1, 9) * 0.1 * clk_period_ns);
      end
    end
    send_record(flows[0], 33);
    apb_read_ok(ADDRESS_ID, value);
    if (value != 32'h4b545801) fail($sformatf("ID is %08x in the first access after reset", value));
    wait_idle();
    event_polling = 1;
    wait_cycles(3000);
    wait_idle();
    if (kind != 1) check_error_registers();
    apb_write_ok(ADDRESS_STATUS_CLEAR, 32'h4);
  end
endtask
