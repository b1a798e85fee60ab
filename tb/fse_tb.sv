interface fse_ports;
  logic         clk;
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  realtime      rise_time;
  realtime      scan_rise_time;
  bit           scan_run;
  bit           test_request;
endinterface

import fse_model_pkg::*;

// Class methods are not inlined at every call, which keeps the compiled
// bench small.
class fse_bench;

  virtual fse_ports bus;

  function new(virtual fse_ports bus);
    this.bus = bus;
  endfunction

  // bounds taken from the specification
  localparam int LATENCY = 9;
  localparam int BUBBLE_SPACING = 16;
  localparam int SWEEP = 256;
  // The sweep starts after the synchroniser, the port enable and the core
  // reset have released, so the bench allows ten edges for them.
  localparam int SWEEP_SLACK = 10;
  // The stash holds eight entries (STASH_ENTRIES as sized in the
  // specification), and the ways 512 keys.
  localparam int STASH_ENTRIES = 8;
  localparam int WAY_ENTRIES = 512;
  // Ten credits bound the descriptors outstanding, so a long output stall
  // leaves one beat in the output register and nine in the FIFO.
  localparam int CREDITS = 10;
  localparam int FIFO_ENTRIES = 9;

  typedef struct {
    logic [255:0] descriptor;
    int           accepted;
  } pending_t;

  // run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         scan_period_ns;
  realtime     low_time;
  realtime     high_time;
  realtime     quarter_time;
  int          cycle_limit;
  int          trace_from;
  int          trace_to;

  // scoreboard state
  fse_model    model;
  pending_t    expected [$];
  logic [63:0] answers [int];
  int          cycle;
  int          errors;
  int          accepted_total;
  int          beats_total;
  int          accept_edge;
  int          worst_latency;
  int          max_outstanding;
  int          full_answers;
  int          ok_answers;
  int          engine_bubbles;
  int          engine_bubble_edges [$];
  int          last_ready_low;
  int          last_delete;
  int          last_bubble;
  bit          insert_since_reset;
  bit          held;
  logic [63:0] held_data;
  logic [1:0]  held_user;
  bit          shown_known;
  logic [65:0] shown_beat;
  int          fifo_writes;
  bit          full_seen [FIFO_ENTRIES];

  // reset state
  bit          started;
  bit          rst_sampled_low;
  bit          in_reset;
  bit          released;
  bit          late_reported;
  int          reset_edge;
  int          release_edge;
  int          flush_edge;
  int          sweep_end_edge;
  int          first_accept_after_sweep;
  int          resets_seen;
  int          dropped_inside;
  int          dropped_waiting;

  // output ready
  int          ready_percent;
  bit          ready_stall;

  // stimulus state
  logic [47:0]  vf_mac [16];
  logic [11:0]  vf_vlan [16];
  logic [127:0] live [$];
  logic [127:0] chain_keys [64][9];
  logic [127:0] pool [$];
  logic [7:0]   rules [8];
  logic [159:0] secret_now;
  bit           traffic_on;
  int           traffic_running;
  int           window_start;
  int           window_end;
  int           window_accepted;
  realtime      edge_skew;

  // test mode
  // scan_out as the module fse_tb last saw it (see there)
  logic [7:0]   scan_out_seen = 'x;
  bit           scan_mode;
  bit           scan_watching;
  realtime      scan_quarter;
  int           scan_edge;
  int           scan_accept_edge;
  int           scan_answered;
  pending_t     scan_expected [$];

  // clock and cycle

  // Inputs change at the falling edge, and the monitor samples a quarter
  // period later what the next rising edge will see, so no rising edge
  // races the bench, on RTL or on a netlist with zero delays.
  task tick();
    forever begin
      @(posedge bus.clk);
      cycle = cycle + 1;
      if (!scan_mode) begin
        sample_reset();
      end
      @(negedge bus.clk);
      #(quarter_time);
      if (!scan_mode) begin
        monitor(cycle + 1);
      end
    end
  endtask

  task ready_driver();
    forever begin
      @(negedge bus.clk);
      if (ready_stall) begin
        bus.m_axis_tready = 1'b0;
      end else if (ready_percent >= 100) begin
        bus.m_axis_tready = 1'b1;
      end else begin
        bus.m_axis_tready = ($urandom % 100) < ready_percent;
      end
    end
  endtask

  task watchdog();
    repeat (cycle_limit) @(posedge bus.clk);
    error($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Both handshakes and a valid beat close from clk registers, so they may
  // move only in the time step of a rising clk edge. A netlist whose flop
  // models carry an output delay gives that delay with +edge_skew_ps.
  task edge_watch();
    logic        ready_was;
    logic        valid_was;
    logic [65:0] beat_was;
    realtime     late;
    ready_was = bus.s_axis_tready;
    valid_was = bus.m_axis_tvalid;
    beat_was = {bus.m_axis_tuser, bus.m_axis_tdata};
    forever begin
      @(bus.s_axis_tready or bus.m_axis_tvalid or bus.m_axis_tdata or bus.m_axis_tuser);
      late = $realtime - (bus.test_mode ? bus.scan_rise_time : bus.rise_time);
      // half the 1 ps precision absorbs rounding of the subtraction
      if (late > edge_skew + 0.0005) begin
        if (bus.s_axis_tready !== ready_was) begin
          error($sformatf("s_axis_tready went %b at %0.3f ns, %0.3f ns after the rising edge of %s", bus.s_axis_tready, $realtime, late, bus.test_mode ? "scan_clk" : "clk"));
        end
        if (bus.m_axis_tvalid !== valid_was) begin
          error($sformatf("m_axis_tvalid went %b at %0.3f ns, %0.3f ns after the rising edge of %s", bus.m_axis_tvalid, $realtime, late, bus.test_mode ? "scan_clk" : "clk"));
        end else if (bus.m_axis_tvalid && {bus.m_axis_tuser, bus.m_axis_tdata} !== beat_was) begin
          error($sformatf("valid beat changed to user %0d data %h at %0.3f ns, %0.3f ns after the rising edge of %s", bus.m_axis_tuser, bus.m_axis_tdata, $realtime, late, bus.test_mode ? "scan_clk" : "clk"));
        end
      end
      ready_was = bus.s_axis_tready;
      valid_was = bus.m_axis_tvalid;
      beat_was = {bus.m_axis_tuser, bus.m_axis_tdata};
    end
  endtask

  function void error(string message, bit shown = 1'b0);
    errors = errors + 1;
    if (errors <= 25 || shown) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function string describe(logic [255:0] descriptor);
    case (descriptor[255:253])
      KIND_LOOKUP: return $sformatf("LOOKUP key %h mac %h vlan %h length %0d", descriptor[127:0], descriptor[175:128], descriptor[187:176], descriptor[207:192]);
      KIND_INSERT: return $sformatf("INSERT key %h action %h", descriptor[127:0], descriptor[159:128]);
      KIND_DELETE: return $sformatf("DELETE key %h", descriptor[127:0]);
      KIND_WRITE: return $sformatf("WRITE table %0d address %h data %h", descriptor[171:168], descriptor[167:160], descriptor[159:0]);
      KIND_READ_COUNTER: return $sformatf("READ_COUNTER rule %0d %s", descriptor[7:0], descriptor[8] ? "bytes" : "packets");
      default: return $sformatf("kind %0d %h", descriptor[255:253], descriptor);
    endcase
  endfunction

  // reset tracking

  // Edge E0 is the first rising edge that samples rst_n low. The
  // synchroniser output falls at E0+1, the port enable at E0+2 and the
  // core reset acts at E0+3, so transfers at E0+2 still count and every
  // descriptor and beat still inside is dropped at E0+3.
  function void sample_reset();
    if (!bus.rst_n) begin
      if (!rst_sampled_low) begin
        rst_sampled_low = 1'b1;
        reset_edge = cycle;
        released = 1'b0;
        resets_seen = resets_seen + 1;
      end
    end else if (rst_sampled_low) begin
      rst_sampled_low = 1'b0;
      release_edge = cycle;
      released = 1'b1;
    end
  endfunction

  // A descriptor accepted at edge A enters the output register at A + 8.
  // Edge u is the last before the core reset takes hold, so descriptors
  // with u - A < 8 are dropped in the pipeline and the others in the
  // egress.
  function void flush(int u);
    dropped_inside = 0;
    dropped_waiting = 0;
    foreach (expected[i]) begin
      if (u - expected[i].accepted < LATENCY - 1) begin
        dropped_inside = dropped_inside + 1;
      end else begin
        dropped_waiting = dropped_waiting + 1;
      end
    end
    expected.delete();
    model.clear();
    fifo_writes = 0;
    flush_edge = u;
    in_reset = 1'b1;
    late_reported = 1'b0;
    held = 1'b0;
    insert_since_reset = 1'b0;
    last_delete = -100;
    last_bubble = -100;
    sweep_end_edge = -1;
    first_accept_after_sweep = -1;
  endfunction

  // monitor

  function void monitor(int u);
    if (resets_seen > 0 && u == reset_edge + 3) begin
      flush(u);
      started = 1'b1;
    end
    if (!started) begin
      return;
    end
    if (scan_out_seen !== 8'd0) begin
      error($sformatf("scan_out %h at edge %0d with test_mode low", scan_out_seen, u));
    end
    check_idle_output(u);
    if (!bus.m_axis_tready) begin
      last_ready_low = u;
    end
    if (u >= trace_from && u <= trace_to) begin
      $display("trace edge %0d: s valid %b ready %b kind %0d key %h, m valid %b ready %b user %0d data %h", u, bus.s_axis_tvalid, bus.s_axis_tready,
               bus.s_axis_tdata[255:253], bus.s_axis_tdata[127:0], bus.m_axis_tvalid, bus.m_axis_tready, bus.m_axis_tuser, bus.m_axis_tdata);
    end

    if (in_reset) begin
      if (bus.m_axis_tvalid) begin
        error($sformatf("m_axis_tvalid high at edge %0d, inside reset or sweep (reset sampled at %0d)", u, reset_edge));
      end
      if (bus.s_axis_tready && released && u > release_edge + SWEEP) begin
        in_reset = 1'b0;
        sweep_end_edge = u;
      end else begin
        if (bus.s_axis_tready) begin
          error($sformatf("s_axis_tready high at edge %0d, inside reset or sweep (reset sampled at %0d, release at %0d)", u, reset_edge, released ? release_edge : -1));
        end
        if (released && u > release_edge + SWEEP + SWEEP_SLACK && !late_reported) begin
          late_reported = 1'b1;
          error($sformatf("s_axis_tready still low %0d edges after release at edge %0d", u - release_edge, release_edge));
        end
        return;
      end
    end

    if (held) begin
      if (!bus.m_axis_tvalid || bus.m_axis_tdata !== held_data || bus.m_axis_tuser !== held_user) begin
        error($sformatf("beat changed before it was taken: edge %0d held user %0d data %h, now valid %b user %0d data %h", u, held_user, held_data, bus.m_axis_tvalid, bus.m_axis_tuser, bus.m_axis_tdata));
      end
    end
    held = bus.m_axis_tvalid && !bus.m_axis_tready;
    held_data = bus.m_axis_tdata;
    held_user = bus.m_axis_tuser;

    count_fifo_write(u);
    if (bus.m_axis_tvalid && bus.m_axis_tready) begin
      check_beat(u);
    end
    account_ready(u);
    if (bus.s_axis_tvalid && bus.s_axis_tready) begin
      accept(u);
    end
  endfunction

  // The output register loads only when a beat enters it, and its user
  // bits are reset. An idle output therefore keeps the last beat, except
  // in the three edges where the reset closes the port and takes hold, and
  // reads user 0 from the reset to the next beat.
  function void check_idle_output(int u);
    logic [65:0] now;
    now = {bus.m_axis_tuser, bus.m_axis_tdata};
    if (!bus.m_axis_tvalid && shown_known && !(u >= reset_edge + 3 && u <= reset_edge + 5) && now !== shown_beat) begin
      error($sformatf("idle output changed at edge %0d from user %0d data %h to user %0d data %h", u - 1, shown_beat[65:64], shown_beat[63:0], bus.m_axis_tuser, bus.m_axis_tdata));
    end
    if (in_reset && u >= reset_edge + 5 && bus.m_axis_tuser !== 2'd0) begin
      error($sformatf("m_axis_tuser %b at edge %0d, after the reset sampled at edge %0d took hold", bus.m_axis_tuser, u - 1, reset_edge));
    end
    shown_beat = now;
    shown_known = 1'b1;
  endfunction

  // A beat accepted at edge A reaches the egress at edge A + 8. It goes
  // straight into the output register when the FIFO is empty and the
  // register is free, and otherwise into the FIFO entry at the write
  // pointer, which then moves on. Counting those writes tells which entry
  // the write pointer stands at, modulo the nine entries.
  function void count_fifo_write(int u);
    int  waiting;
    bit  arriving;
    waiting = 0;
    arriving = 1'b0;
    foreach (expected[i]) begin
      if (expected[i].accepted <= u - LATENCY) begin
        waiting = waiting + 1;
      end else if (expected[i].accepted == u - (LATENCY - 1)) begin
        arriving = 1'b1;
      end
    end
    if (arriving && (waiting > 1 || (waiting == 1 && !(bus.m_axis_tvalid && bus.m_axis_tready)))) begin
      fifo_writes = fifo_writes + 1;
    end
  endfunction

  function void check_beat(int u);
    pending_t    item;
    logic [1:0]  user;
    logic [63:0] data;
    logic [63:0] full;
    bit          open;
    bit          good;
    int          latency;

    beats_total = beats_total + 1;
    if (bus.m_axis_tuser === 2'd3) begin
      error($sformatf("beat with tuser 3 at edge %0d", u));
    end
    if (expected.size() == 0) begin
      error($sformatf("beat at edge %0d with no descriptor outstanding: user %0d data %h", u, bus.m_axis_tuser, bus.m_axis_tdata));
      return;
    end
    item = expected.pop_front();
    model.predict(item.descriptor, user, data, open);
    full = status_beat(STATUS_FULL, KIND_INSERT);
    good = bus.m_axis_tuser === user && (bus.m_axis_tdata === data || (open && bus.m_axis_tdata === full));
    if (!good) begin
      error($sformatf("beat at edge %0d for %s accepted at edge %0d: expected user %0d data %h%s, got user %0d data %h",
                      u, describe(item.descriptor), item.accepted, user, data, open ? " (or FULL)" : "", bus.m_axis_tuser, bus.m_axis_tdata));
    end
    if (open && good) begin
      if (bus.m_axis_tdata === full) begin
        full_answers = full_answers + 1;
      end else begin
        ok_answers = ok_answers + 1;
      end
    end
    model.commit(item.descriptor, good ? bus.m_axis_tdata : data);
    answers[item.accepted] = bus.m_axis_tdata;

    latency = u - item.accepted;
    if (latency < LATENCY) begin
      error($sformatf("beat for %s accepted at edge %0d left at edge %0d, %0d cycles", describe(item.descriptor), item.accepted, u, latency));
    end
    if (last_ready_low < item.accepted) begin
      if (latency != LATENCY) begin
        error($sformatf("latency %0d with the output free: %s accepted at edge %0d, taken at edge %0d", latency, describe(item.descriptor), item.accepted, u));
      end
      if (item.descriptor[255:253] == KIND_LOOKUP && latency > worst_latency) begin
        worst_latency = latency;
      end
    end
  endfunction

  // s_axis_tready may be low only for reset, a DELETE's two bubbles, an
  // engine bubble spaced 16 cycles from the last bubble of either kind, or
  // missing credits. Credits are taken as the reason while beats are
  // backed up or the output was stalled within the last 32 edges.
  function void account_ready(int u);
    bit delete_bubble;
    delete_bubble = u == last_delete + 1 || u == last_delete + 2;
    if (!bus.s_axis_tready) begin
      if (delete_bubble) begin
        last_bubble = u;
      end else if (u - last_ready_low <= 32 || expected.size() > LATENCY) begin
      end else begin
        engine_bubbles = engine_bubbles + 1;
        engine_bubble_edges.push_back(u);
        if (!insert_since_reset) begin
          error($sformatf("s_axis_tready low at edge %0d with no INSERT since reset, no DELETE and the output free", u));
        end else if (u - last_bubble < BUBBLE_SPACING) begin
          error($sformatf("engine bubble at edge %0d only %0d cycles after the bubble at edge %0d", u, u - last_bubble, last_bubble));
        end
        last_bubble = u;
      end
    end else if (delete_bubble) begin
      error($sformatf("s_axis_tready high at edge %0d, in a bubble of the DELETE accepted at edge %0d", u, last_delete));
    end
  endfunction

  function void accept(int u);
    pending_t item;
    item.descriptor = bus.s_axis_tdata;
    item.accepted = u;
    expected.push_back(item);
    accepted_total = accepted_total + 1;
    accept_edge = u;
    if (first_accept_after_sweep < 0) begin
      first_accept_after_sweep = u;
    end
    if (bus.s_axis_tdata[255:253] == KIND_DELETE) begin
      last_delete = u;
    end
    if (bus.s_axis_tdata[255:253] == KIND_INSERT) begin
      insert_since_reset = 1'b1;
    end
    if (expected.size() > max_outstanding) begin
      max_outstanding = expected.size();
    end
    if (expected.size() > CREDITS) begin
      error($sformatf("%0d descriptors outstanding at edge %0d, more than the %0d credits", expected.size(), u, CREDITS));
    end
  endfunction

  // stimulus

  // Every task below starts and ends at a falling edge.
  task send(input logic [255:0] descriptor, output int accepted);
    bus.s_axis_tdata = descriptor;
    bus.s_axis_tvalid = 1'b1;
    do begin
      @(negedge bus.clk);
    end while (accept_edge != cycle);
    accepted = cycle;
    bus.s_axis_tvalid = 1'b0;
    bus.s_axis_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task put(input logic [255:0] descriptor);
    int accepted;
    send(descriptor, accepted);
  endtask

  task idle(input int cycles);
    repeat (cycles) @(negedge bus.clk);
  endtask

  task wait_answer(input int accepted, output logic [63:0] answer, output bit dropped);
    dropped = 1'b0;
    while (!answers.exists(accepted)) begin
      if (flush_edge > accepted) begin
        dropped = 1'b1;
        answer = '0;
        return;
      end
      @(negedge bus.clk);
    end
    answer = answers[accepted];
  endtask

  task wait_sweep();
    while (!started || in_reset) begin
      @(negedge bus.clk);
    end
  endtask

  function logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function logic [31:0] random_action();
    return flow_action(8'($urandom), 5'($urandom), 1'($urandom), 8'($urandom), $urandom);
  endfunction

  function logic [255:0] lookup_of(logic [127:0] key, int vf_percent, logic [15:0] length);
    int entry;
    entry = $urandom % 16;
    if (($urandom % 100) < vf_percent) begin
      return lookup_descriptor(key, vf_mac[entry], vf_vlan[entry], length);
    end
    return lookup_descriptor(key, {$urandom, 16'($urandom)}, 12'($urandom), length);
  endfunction

  function logic [127:0] live_key();
    if (live.size() == 0) begin
      return random_key();
    end
    return live[$urandom % live.size()];
  endfunction

  function void forget(logic [127:0] key);
    foreach (live[i]) begin
      if (live[i] == key) begin
        live.delete(i);
        return;
      end
    end
  endfunction

  // lookups of present keys until the given edge has passed
  task pace_until(input int target, input int hit_percent, input logic [15:0] length);
    while (cycle < target) begin
      if (($urandom % 100) < hit_percent || live.size() == 0) begin
        put(lookup_of(live_key(), 90, length == 0 ? 16'($urandom) : length));
      end else begin
        put(lookup_of(random_key(), 50, length == 0 ? 16'($urandom) : length));
      end
    end
  endtask

  task insert_paced(input logic [127:0] key, input logic [31:0] action, input int gap, input int hit_percent, output logic [3:0] status);
    int          accepted;
    logic [63:0] answer;
    bit          dropped;
    send(insert_descriptor(key, action), accepted);
    pace_until(accepted + gap, hit_percent, 64);
    wait_answer(accepted, answer, dropped);
    status = dropped ? STATUS_BAD_REQUEST : answer[3:0];
    if (!dropped && answer[3:0] == STATUS_OK) begin
      live.push_back(key);
    end
  endtask

  task delete_paced(input logic [127:0] key, input int gap);
    int accepted;
    send(delete_descriptor(key), accepted);
    forget(key);
    pace_until(accepted + gap, 100, 64);
  endtask

  // random traffic

  function logic [127:0] pool_key();
    if (pool.size() == 0 || ($urandom % 100) < 8) begin
      return random_key();
    end
    return pool[$urandom % pool.size()];
  endfunction

  function logic [31:0] ruled_action();
    logic [31:0] action;
    action = random_action();
    action[23:16] = rules[$urandom % 8];
    return action;
  endfunction

  function logic [255:0] random_write();
    int          entry;
    int          choice;
    logic [6:0]  row;
    logic [159:0] data;
    entry = $urandom % 16;
    row = vf_row(vf_mac[entry], vf_vlan[entry]);
    choice = $urandom % 20;
    if (choice < 5) begin
      return write_descriptor(4'(entry % 2), {1'($urandom), row}, {99'($urandom), ($urandom % 5) != 0, vf_vlan[entry], vf_mac[entry]});
    end else if (choice < 7) begin
      return write_descriptor(4'($urandom % 2), 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom});
    end else if (choice < 11) begin
      return write_descriptor(TABLE_VF_ACTION, {1'($urandom % 2), row}, {$urandom, $urandom, $urandom, $urandom, $urandom});
    end else if (choice < 16) begin
      return write_descriptor(TABLE_RSS, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom});
    end else if (choice < 17) begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      secret_now = data;
      return write_descriptor(TABLE_SECRET, 8'($urandom), data);
    end
    return write_descriptor(4'(5 + $urandom % 11), 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  function logic [255:0] reserved_kind();
    logic [255:0] descriptor;
    descriptor = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    descriptor[255:253] = 3'(5 + $urandom % 3);
    return descriptor;
  endfunction

  function logic [255:0] random_descriptor();
    int choice;
    choice = $urandom % 100;
    if (choice < 55) begin
      return lookup_of(pool_key(), 70, 16'($urandom));
    end else if (choice < 67) begin
      return insert_descriptor(pool_key(), ruled_action());
    end else if (choice < 73) begin
      return delete_descriptor(pool_key());
    end else if (choice < 83) begin
      return random_write();
    end else if (choice < 96) begin
      return read_counter_descriptor(($urandom % 4) != 0 ? rules[$urandom % 8] : 8'($urandom), 1'($urandom));
    end
    return reserved_kind();
  endfunction

  task traffic(input bit lookups_only);
    traffic_running = traffic_running + 1;
    while (traffic_on) begin
      put(lookups_only ? lookup_of(pool_key(), 80, 16'($urandom)) : random_descriptor());
    end
    traffic_running = traffic_running - 1;
  endtask

  task start_traffic(input bit lookups_only);
    traffic_on = 1'b1;
    fork
      traffic(lookups_only);
    join_none
    @(negedge bus.clk);
  endtask

  task stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running != 0) begin
      @(negedge bus.clk);
    end
  endtask

  function void make_pool(int count, int row0_base, int row0_span, int row1_base, int row1_span);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      pool.push_back(key_at(8'(row0_base + $urandom % row0_span), 8'(row1_base + $urandom % row1_span), random_key()));
    end
  endfunction

  function void make_rules();
    for (int i = 0; i < 8; i++) begin
      rules[i] = 8'($urandom);
    end
    rules[0] = 8'd0;
    rules[1] = 8'd127;
    rules[2] = 8'd128;
    rules[3] = 8'd255;
  endfunction

  task insert_pool(input int gap);
    logic [3:0] status;
    foreach (pool[i]) begin
      insert_paced(pool[i], ruled_action(), gap, 100, status);
    end
  endtask

  task expect_status(input int accepted, input logic [3:0] status, input string what);
    logic [63:0] answer;
    bit          dropped;
    wait_answer(accepted, answer, dropped);
    if (dropped || answer[3:0] != status) begin
      error($sformatf("%s: descriptor accepted at edge %0d answered %h%s, expected status %0d", what, accepted, answer, dropped ? " (dropped)" : "", status));
    end
  endtask

  // table loading, all through WRITE descriptors

  task load_vf();
    bit   taken [2][128];
    logic [6:0] row;
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < 128; i++) begin
        taken[w][i] = 1'b0;
      end
    end
    for (int entry = 0; entry < 16; entry++) begin
      do begin
        vf_mac[entry] = {$urandom, 16'($urandom)};
        vf_vlan[entry] = 12'($urandom);
        row = vf_row(vf_mac[entry], vf_vlan[entry]);
      end while (taken[entry % 2][row]);
      taken[entry % 2][row] = 1'b1;
      put(write_descriptor(4'(entry % 2), {1'($urandom), row}, {99'($urandom), 1'b1, vf_vlan[entry], vf_mac[entry]}));
      put(write_descriptor(TABLE_VF_ACTION, {1'(entry % 2), row}, {128'($urandom), $urandom}));
    end
  endtask

  task load_rss(input int rows);
    for (int row = 0; row < rows; row++) begin
      put(write_descriptor(TABLE_RSS, 8'(row), {32'($urandom), $urandom, $urandom, $urandom, $urandom}));
    end
  endtask

  task load_tables();
    secret_now = {$urandom, $urandom, $urandom, $urandom, $urandom};
    put(write_descriptor(TABLE_SECRET, 8'($urandom), secret_now));
    load_rss(256);
    load_vf();
  endtask

  // Chain c uses rows 4c+4 to 4c+7 of way 0 and 4c+132 to 4c+135 of way 1.
  // Loaded in this order, with the engine placing a key in way 0 when
  // both buckets are free and kicking the way 0 occupant first, K (index
  // 0) finds both buckets full and moves X1 to X6 (indices 1 to 6) with six
  // kicks before its final write into the row freed by deleting Z (8).
  // W (7) fills the other bucket of K.
  task build_chain(input int c, input int gap);
    int         way0_place [9] = '{0, 0, 1, 1, 2, 2, 3, 0, 3};
    int         way1_place [9] = '{0, 1, 1, 2, 2, 3, 3, 0, 3};
    logic [7:0] a [4];
    logic [7:0] b [4];
    logic [3:0] status;
    for (int k = 0; k < 4; k++) begin
      a[k] = 8'(4 * c + k + 4);
      b[k] = 8'(4 * c + k + 132);
    end
    for (int k = 0; k < 9; k++) begin
      chain_keys[c][k] = key_at(a[way0_place[k]], b[way1_place[k]], random_key());
      if (flow_row0(chain_keys[c][k]) != a[way0_place[k]] || flow_row1(chain_keys[c][k]) != b[way1_place[k]]) begin
        error($sformatf("bench: chain %0d key %0d has rows %0d and %0d", c, k, flow_row0(chain_keys[c][k]), flow_row1(chain_keys[c][k])));
      end
    end
    insert_paced(chain_keys[c][1], random_action(), gap, 100, status);
    insert_paced(chain_keys[c][3], random_action(), gap, 100, status);
    insert_paced(chain_keys[c][2], random_action(), gap, 100, status);
    insert_paced(chain_keys[c][5], random_action(), gap, 100, status);
    insert_paced(chain_keys[c][4], random_action(), gap, 100, status);
    insert_paced(chain_keys[c][8], random_action(), gap, 100, status);
    insert_paced(chain_keys[c][6], random_action(), gap, 100, status);
    delete_paced(chain_keys[c][8], gap);
    insert_paced(chain_keys[c][7], random_action(), gap, 100, status);
  endtask

  // resets

  task pulse_reset(input realtime offset, input int cycles);
    @(posedge bus.clk);
    #(offset);
    bus.rst_n = 1'b0;
    #(cycles * (low_time + high_time));
    bus.rst_n = 1'b1;
  endtask

  // tests

  function int bubbles_between(int from, int to);
    int count;
    count = 0;
    foreach (engine_bubble_edges[i]) begin
      if (engine_bubble_edges[i] > from && engine_bubble_edges[i] <= to) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // With the engine's order of the table update chapter, each chain key
  // moves in a read and a final write, and each K in 14 bubbles: one read,
  // six swaps each followed by a read, and the final write. Every INSERT of
  // the run is therefore answered OK, since the stash never holds more than
  // one entry.
  task test_workload();
    int          chains;
    int          start;
    int          accepted;
    int          period;
    int          loaded;
    int          moved;
    logic [63:0] answer;
    bit          dropped;
    chains = 10;
    period = 240;
    load_tables();
    for (int c = 0; c < chains; c++) begin
      start = cycle;
      build_chain(c, 36);
      moved = bubbles_between(start, cycle);
      if (moved != 16) begin
        error($sformatf("chain %0d took %0d engine bubbles to load, not 16 for eight moves without a kick", c, moved));
      end
    end
    loaded = live.size();
    if (loaded != 7 * chains) begin
      error($sformatf("%0d of %0d chain keys were inserted", loaded, 7 * chains));
    end
    pace_until(cycle + 64, 100, 64);

    window_start = cycle;
    window_accepted = accepted_total;
    for (int c = 0; c < chains; c++) begin
      start = cycle;
      send(insert_descriptor(chain_keys[c][0], random_action()), accepted);
      while (cycle < start + period) begin
        if ($urandom % 2 == 0) begin
          put(lookup_of(chain_keys[c][$urandom % 8], 100, 64));
        end else begin
          put(lookup_of(live_key(), 100, 64));
        end
      end
      wait_answer(accepted, answer, dropped);
      if (answer[3:0] == STATUS_OK) begin
        live.push_back(chain_keys[c][0]);
      end else begin
        error($sformatf("workload INSERT of chain %0d answered %h, not OK", c, answer));
      end
      moved = bubbles_between(start, cycle);
      if (moved != 14) begin
        error($sformatf("the six-kick move of chain %0d took %0d engine bubbles, not 14", c, moved));
      end
    end
    window_end = cycle;
    window_accepted = accepted_total - window_accepted;
    $display("FIGURE throughput_permille %0.1f", 1000.0 * window_accepted / (window_end - window_start));
    $display("FIGURE workload_start_ns %0.1f", window_start * period_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end * period_ns);
    $display("workload: %0d descriptors in %0d cycles, %0d engine bubbles", window_accepted, window_end - window_start, engine_bubbles);
  endtask

  // Each period of 256 descriptors holds the INSERT of a chain's K, which
  // starts a six-kick move, one DELETE and 254 LOOKUPs, back to back with
  // the output free. The DELETE takes a key of the moving chain, K itself,
  // or a key of the chain before, so the table keeps its size.
  task test_churn();
    int           chains;
    int           victim_index;
    int           first_edge;
    int           accepted;
    int           deletes;
    int           window;
    real          figure;
    real          lowest;
    logic [127:0] victim;
    chains = 20;
    make_rules();
    load_tables();
    for (int c = 0; c < chains; c++) begin
      build_chain(c, 34);
    end
    pace_until(cycle + 64, 100, 64);

    first_edge = -1;
    window_accepted = accepted_total;
    deletes = 0;
    for (int c = 0; c < chains; c++) begin
      case (c % 4)
        0: begin
          victim = chain_keys[c][1 + (c / 4) % 6];
          victim_index = 24 + 32 * ((c / 4) % 6);
        end
        1: begin
          victim = chain_keys[c][0];
          victim_index = c % 8 == 1 ? 1 : 60;
        end
        2: begin
          victim = chain_keys[c - 1][1 + c % 6];
          victim_index = 128;
        end
        default: begin
          victim = chain_keys[c - 1][0];
          victim_index = 200;
        end
      endcase
      send(insert_descriptor(chain_keys[c][0], random_action()), accepted);
      if (first_edge < 0) begin
        first_edge = accepted;
      end
      live.push_back(chain_keys[c][0]);
      for (int n = 1; n < 256; n++) begin
        if (n == victim_index) begin
          put(delete_descriptor(victim));
          forget(victim);
          deletes = deletes + 1;
        end else if (n % 2 == 0) begin
          put(lookup_of(chain_keys[c][$urandom % 8], 100, 64));
        end else begin
          put(lookup_of(live_key(), 100, 64));
        end
      end
    end
    window = accept_edge - first_edge + 1;
    window_accepted = accepted_total - window_accepted;

    // Lowest figure the rules allow. A DELETE is the last descriptor before
    // its two bubbles, and an engine bubble needs 15 accepted descriptors
    // since the last bubble of either kind, none of them a DELETE. Per
    // period the 255 other descriptors allow 17 engine bubbles, so 256
    // descriptors take at most 256 + 2 + 17 = 275 cycles, 930.9 per 1000.
    // The window opens on an acceptance, so its first engine bubble may
    // come early, which allows one bubble more.
    figure = 1000.0 * window_accepted / window;
    lowest = 1000.0 * window_accepted / (window_accepted + 2 * deletes + 1 + (window_accepted - deletes) / 15);
    $display("FIGURE churn_throughput_permille %0.1f", figure);
    $display("churn: %0d descriptors with %0d DELETEs in %0d cycles, lowest allowed %0.1f per 1000", window_accepted, deletes, window, lowest);
    // shown past the error limit, because the bound is judged only after
    // the window, behind whatever the per-cycle checks found
    if (figure < lowest) begin
      error($sformatf("churn throughput %0.1f per 1000, below the %0.1f that the bubble rules allow", figure, lowest), 1'b1);
    end

    pace_until(cycle + 300, 100, 64);
    for (int c = 0; c < chains; c++) begin
      for (int k = 0; k < 8; k++) begin
        put(lookup_of(chain_keys[c][k], 80, 64));
      end
    end
  endtask

  // protocol cases TU1 to TU9, on fixed keys whose rows are (0, 1) for K1,
  // K2 and K4 and (0, 0) for K3

  localparam logic [127:0] K1 = 128'h101;
  localparam logic [127:0] K2 = 128'h10100;
  localparam logic [127:0] K3 = 128'h202;
  localparam logic [127:0] K4 = 128'h100000100;
  localparam logic [31:0] ACTION_A = 32'h00012001;
  localparam logic [31:0] ACTION_B = 32'h00022002;

  logic [127:0] case_keys [$];
  int           case_turn;
  int           case_start;
  string        case_name;

  task case_lookup();
    put(lookup_of(case_keys[case_turn % case_keys.size()], 80, 64));
    case_turn = case_turn + 1;
  endtask

  // Lookups of the case keys in turn, then the descriptor at cycle at. A
  // lookup is offered only where s_axis_tready already shows that it is
  // taken at the next edge, so that none slips into the planned cycle. The
  // descriptor itself may wait only behind engine bubbles.
  task case_at(input int at, input logic [255:0] descriptor, output int accepted);
    while (cycle < case_start + at - 1) begin
      if (bus.s_axis_tready) begin
        case_lookup();
      end else begin
        idle(1);
      end
    end
    send(descriptor, accepted);
    for (int edge_number = case_start + at; edge_number < accepted; edge_number++) begin
      if (!(edge_number inside {engine_bubble_edges})) begin
        error($sformatf("%s: %s planned for cycle %0d was accepted at cycle %0d", case_name, describe(descriptor), at, accepted - case_start));
        break;
      end
    end
  endtask

  task case_first(input string name, input logic [255:0] descriptor, output int accepted);
    case_name = name;
    case_turn = 0;
    send(descriptor, accepted);
    case_start = accepted;
  endtask

  task case_lookups(input int cycles);
    int stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      case_lookup();
    end
  endtask

  // Lookups until the next edge is engine bubble number after edge from,
  // which ends at the falling edge before that bubble. As in the table
  // update cases, an engine bubble is an edge with s_axis_tready low and no
  // DELETE accepted at the two edges before.
  task case_bubble(input int from, input int number, output int at);
    int seen;
    int start;
    seen = 0;
    foreach (engine_bubble_edges[i]) begin
      if (engine_bubble_edges[i] > from) begin
        seen = seen + 1;
      end
    end
    start = cycle;
    at = -1;
    while (at < 0 && cycle < start + 400) begin
      if (bus.s_axis_tready) begin
        case_lookup();
      end else if (cycle + 1 - last_delete > 2 && seen + 1 == number) begin
        at = cycle + 1 - case_start;
      end else begin
        seen = seen + (cycle + 1 - last_delete > 2);
        idle(1);
      end
    end
    if (at < 0) begin
      error($sformatf("%s: engine bubble %0d did not come within 400 cycles", case_name, number));
      at = cycle - case_start;
    end
  endtask

  // every key of the cases deleted, and the stash given time to drain
  task case_clear();
    put(delete_descriptor(K1));
    put(delete_descriptor(K2));
    put(delete_descriptor(K3));
    put(delete_descriptor(K4));
    case_keys = '{K1, K2, K3, K4};
    case_lookups(60);
  endtask

  task case_prefix(input logic [127:0] first_key, input bit with_k1);
    int accepted;
    case_keys = '{first_key, K1};
    send(insert_descriptor(first_key, ACTION_A), accepted);
    expect_status(accepted, STATUS_OK, "prefix INSERT");
    case_lookups(40);
    if (with_k1) begin
      send(insert_descriptor(K1, ACTION_A), accepted);
      expect_status(accepted, STATUS_OK, "prefix INSERT of K1");
      case_lookups(40);
    end
  endtask

  task test_cases_ordering();
    int insert_first;
    int insert_second;
    int delete_first;
    int delete_second;
    int accepted;

    case_keys = '{K1};
    case_first("TU1", insert_descriptor(K1, ACTION_A), insert_first);
    case_at(1, insert_descriptor(K1, ACTION_B), insert_second);
    case_at(2, lookup_of(K1, 80, 64), accepted);
    expect_status(insert_first, STATUS_OK, "TU1 first INSERT");
    expect_status(insert_second, STATUS_EXISTS, "TU1 second INSERT");
    case_lookups(20);
    case_clear();

    case_keys = '{K1};
    case_first("TU2", insert_descriptor(K1, ACTION_A), insert_first);
    case_at(1, lookup_of(K1, 80, 64), accepted);
    expect_status(insert_first, STATUS_OK, "TU2 INSERT");
    case_lookups(20);
    case_clear();

    case_prefix(K3, 1'b0);
    case_keys = '{K3};
    case_first("TU3", delete_descriptor(K3), accepted);
    case_at(3, lookup_of(K3, 80, 64), accepted);
    case_lookups(20);
    case_clear();

    case_prefix(K3, 1'b0);
    case_keys = '{K1, K3};
    case_first("TU8", insert_descriptor(K1, ACTION_A), insert_first);
    case_at(1, delete_descriptor(K1), delete_first);
    case_at(4, delete_descriptor(K3), delete_second);
    case_at(7, insert_descriptor(K3, ACTION_A), accepted);
    case_lookups(60);
    expect_status(insert_first, STATUS_OK, "TU8 INSERT of K1");
    expect_status(delete_first, STATUS_OK, "TU8 DELETE of K1");
    expect_status(delete_second, STATUS_OK, "TU8 DELETE of K3");
    case_clear();
  endtask

  task test_cases_motion();
    int insert_first;
    int accepted;
    int bubble;

    case_prefix(K3, 1'b0);
    case_keys = '{K1, K3};
    case_first("TU4", insert_descriptor(K1, ACTION_A), insert_first);
    case_bubble(insert_first, 1, bubble);
    case_at(bubble + 1, delete_descriptor(K1), accepted);
    expect_status(insert_first, STATUS_OK, "TU4 INSERT");
    expect_status(accepted, STATUS_OK, "TU4 DELETE");
    case_lookups(80);
    case_clear();

    for (int number = 1; number <= 2; number++) begin
      case_prefix(K3, 1'b1);
      case_keys = '{K1, K2, K3};
      case_first(number == 1 ? "TU5" : "TU6", insert_descriptor(K2, ACTION_A), insert_first);
      case_bubble(insert_first, number, bubble);
      case_at(bubble + 1, delete_descriptor(K3), accepted);
      expect_status(insert_first, STATUS_OK, {case_name, " INSERT"});
      expect_status(accepted, STATUS_OK, {case_name, " DELETE"});
      case_lookups(80);
      case_clear();
    end

    case_prefix(K4, 1'b1);
    case_keys = '{K1, K2, K4};
    case_first("TU7", insert_descriptor(K2, ACTION_B), insert_first);
    case_lookups(400);
    send(delete_descriptor(K2), accepted);
    expect_status(insert_first, STATUS_OK, "TU7 INSERT");
    expect_status(accepted, STATUS_OK, "TU7 DELETE");
    case_lookups(40);
    case_clear();

    for (int delay = 0; delay <= 40; delay++) begin
      case_keys = '{K1};
      case_first("TU9", insert_descriptor(K1, ACTION_A), insert_first);
      case_bubble(insert_first, 1, bubble);
      case_at(bubble + 1, delete_descriptor(K1), accepted);
      case_at(bubble + 4 + delay, insert_descriptor(K1, ACTION_B), accepted);
      expect_status(insert_first, STATUS_OK, "TU9 first INSERT");
      case_lookups(30);
      put(delete_descriptor(K1));
      case_lookups(40);
    end
  endtask

  // An abandoned entry is served again only in its turn, so it never keeps
  // the engine from the other entries, and every move counts its own kicks.
  task test_abandoned_chain();
    logic [127:0] plain [$];
    logic [127:0] kicked;
    int           answered [$];
    int           accepted;

    case_prefix(K4, 1'b1);
    case_keys = '{K1, K2, K4};
    case_first("abandoned chain", insert_descriptor(K2, ACTION_B), accepted);
    answered.push_back(accepted);
    for (int i = 0; i < 10; i++) begin
      plain.push_back(key_at(8'(200 + i), 8'(60 + i), random_key()));
      case_keys.push_back(plain[i]);
      case_lookups(260);
      send(insert_descriptor(plain[i], ruled_action()), accepted);
      answered.push_back(accepted);
    end
    case_lookups(300);
    foreach (answered[i]) begin
      expect_status(answered[i], STATUS_OK, $sformatf("INSERT %0d beside an abandoned chain", i));
    end

    // every plain key has left the stash, so K2 alone holds an entry
    answered.delete();
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      plain.push_back(key_at(8'(240 + i), 8'(90 + i), random_key()));
      send(insert_descriptor(plain[$], ruled_action()), accepted);
      answered.push_back(accepted);
    end
    case_lookups(20);
    foreach (answered[i]) begin
      expect_status(answered[i], i < STASH_ENTRIES - 1 ? STATUS_OK : STATUS_FULL, $sformatf("INSERT %0d of %0d back to back beside an abandoned chain", i + 1, STASH_ENTRIES));
    end
    case_lookups(300);
    put(delete_descriptor(K2));
    case_lookups(40);
    case_clear();

    // a one-kick move after the abandoned chains
    answered.delete();
    case_keys = '{key_at(8'd210, 8'd70, random_key()), key_at(8'd212, 8'd72, random_key()), key_at(8'd212, 8'd74, random_key())};
    kicked = key_at(8'd210, 8'd74, random_key());
    foreach (case_keys[i]) begin
      send(insert_descriptor(case_keys[i], ruled_action()), accepted);
      answered.push_back(accepted);
      case_lookups(40);
    end
    case_keys.push_back(kicked);
    send(insert_descriptor(kicked, ruled_action()), accepted);
    answered.push_back(accepted);
    case_lookups(150);
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      case_keys.push_back(key_at(8'(220 + i), 8'(80 + i), random_key()));
      send(insert_descriptor(case_keys[$], ruled_action()), accepted);
      answered.push_back(accepted);
    end
    case_lookups(300);
    foreach (answered[i]) begin
      expect_status(answered[i], STATUS_OK, $sformatf("INSERT %0d after a one-kick move", i));
    end
    foreach (case_keys[i]) begin
      put(delete_descriptor(case_keys[i]));
    end
    foreach (plain[i]) begin
      put(delete_descriptor(plain[i]));
    end
    case_lookups(60);
  endtask

  task test_random();
    int          accepted;
    logic [127:0] key;
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    make_rules();
    load_tables();
    make_pool(24, 0, 12, 128, 12);
    for (int i = 0; i < 24; i++) begin
      pool.push_back(key_at(8'($urandom), 8'($urandom), random_key()));
    end
    for (int n = 0; n < 2400; n++) begin
      case ($urandom % 16)
        0: idle(1 + $urandom % 4);
        1: begin
          key = pool_key();
          put(insert_descriptor(key, ruled_action()));
          put(insert_descriptor(key, ruled_action()));
        end
        2: begin
          key = pool_key();
          put(delete_descriptor(key));
          put(lookup_of(key, 70, 16'($urandom)));
        end
        3: begin
          key = pool_key();
          put(lookup_of(key, 70, 16'($urandom)));
          put(lookup_of(key, 70, 16'($urandom)));
          put(read_counter_descriptor(rules[$urandom % 8], 1'($urandom)));
        end
        default: put(random_descriptor());
      endcase
      if (n == 1200) begin
        ready_percent = 100;
      end
      if (n == 1600) begin
        ready_percent = 40;
      end
    end
  endtask

  task test_delete_lookup();
    int          accepted;
    int          deleted;
    int          bubble;
    make_rules();
    load_tables();
    test_cases_ordering();
    for (int c = 0; c < 3; c++) begin
      build_chain(c, 36);
    end
    make_pool(24, 64, 64, 192, 64);
    insert_pool(36);
    pace_until(cycle + 300, 100, 64);

    // no move in progress
    for (int i = 0; i < 8; i++) begin
      put(delete_descriptor(pool[i]));
      put(lookup_of(pool[i], 80, 64));
      put(lookup_of(pool[i + 8], 80, 64));
      put(lookup_of(pool[i], 80, 64));
      pace_until(cycle + 5, 100, 64);
    end
    put(delete_descriptor(pool[0]));
    put(lookup_of(pool[0], 80, 64));
    put(delete_descriptor(pool[9]));
    put(delete_descriptor(pool[9]));
    put(lookup_of(pool[9], 80, 64));
    put(delete_descriptor(random_key()));
    put(lookup_of(pool[10], 80, 64));
    put(delete_descriptor(pool[11]));
    put(read_counter_descriptor(rules[0], 1'b0));
    put(insert_descriptor(pool[11], ruled_action()));
    put(lookup_of(pool[11], 80, 64));
    pace_until(cycle + 300, 100, 64);

    // a six-kick move in progress
    for (int c = 0; c < 3; c++) begin
      case_keys.delete();
      for (int k = 0; k < 8; k++) begin
        case_keys.push_back(chain_keys[c][k]);
      end
      case_first("DELETE during a move", insert_descriptor(chain_keys[c][0], random_action()), accepted);
      for (int j = 0; j < 5; j++) begin
        case_bubble(accepted, 1 + 2 * j + c % 2, bubble);
        case_at(bubble + 1 + c, delete_descriptor(pool[12 + 4 * c + j % 4]), deleted);
        put(lookup_of(pool[12 + 4 * c + j % 4], 80, 64));
        case_lookup();
        put(delete_descriptor(pool[12 + 4 * c + j % 4]));
        case_lookup();
        put(lookup_of(pool[12 + 4 * c + j % 4], 80, 64));
      end
      pace_until(cycle + 250, 100, 64);
    end
    foreach (pool[i]) begin
      put(insert_descriptor(pool[i], ruled_action()));
      put(lookup_of(pool[i], 80, 64));
      pace_until(cycle + 34, 100, 64);
    end
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 8; k++) begin
        put(lookup_of(chain_keys[c][k], 80, 64));
      end
    end
  endtask

  // Each trial deletes one key of a six-kick move at a point fixed by the
  // engine's own bubbles: the bubble number (0 for the INSERT itself), the
  // cycles after it, and the key (0 is K, 1 to 6 are X1 to X6).
  task test_delete_motion();
    int          trial_bubble [14] = '{0, 0, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 13, 14};
    int          trial_delay [14] = '{1, 3, 1, 4, 10, 1, 2, 1, 5, 1, 3, 2, 1, 1};
    int          trial_target [14] = '{0, 0, 0, 0, 0, 1, 0, 2, 2, 2, 3, 4, 6, 6};
    int          accepted;
    int          deleted;
    int          at;
    logic [127:0] target;
    make_rules();
    load_tables();
    test_cases_motion();
    test_abandoned_chain();
    test_engine_order();
    test_exists_in_hand();
    for (int c = 0; c < 14; c++) begin
      build_chain(c, 34);
    end
    pace_until(cycle + 100, 100, 64);
    for (int t = 0; t < 14; t++) begin
      case_keys.delete();
      for (int k = 0; k < 8; k++) begin
        case_keys.push_back(chain_keys[t][k]);
      end
      target = chain_keys[t][trial_target[t]];
      case_first($sformatf("motion trial %0d", t), insert_descriptor(chain_keys[t][0], random_action()), accepted);
      at = 0;
      if (trial_bubble[t] > 0) begin
        case_bubble(accepted, trial_bubble[t], at);
      end
      case_at(at + trial_delay[t], delete_descriptor(target), deleted);
      put(lookup_of(target, 80, 64));
      foreach (case_keys[k]) begin
        put(lookup_of(case_keys[k], 80, 64));
      end
      case_lookups(accepted + 280 - cycle);
      foreach (case_keys[k]) begin
        put(lookup_of(case_keys[k], 80, 64));
      end
    end
    for (int t = 0; t < 14; t++) begin
      put(insert_descriptor(chain_keys[t][trial_target[t]], random_action()));
      put(lookup_of(chain_keys[t][trial_target[t]], 80, 64));
      pace_until(cycle + 34, 100, 64);
    end
    pace_until(cycle + 300, 100, 64);
    for (int t = 0; t < 14; t++) begin
      for (int k = 0; k < 8; k++) begin
        put(lookup_of(chain_keys[t][k], 80, 64));
      end
    end
  endtask

  // The engine serves stash entries in turn, whichever entry a key landed
  // in. Each case leaves e keys in stash entries 0 to e-1 that move with a
  // read and a final write, and a key K in entry e that kicks P out of way
  // 0, so the case takes 2e + 4 engine bubbles. K is looked up in every
  // slot, including the slot whose stage 5 compares the stash at the edge
  // where entry e takes P in place of K.
  task test_engine_order();
    logic [127:0] filler [$];
    logic [127:0] later [$];
    logic [127:0] key_r;
    logic [127:0] key_q;
    logic [127:0] key_p;
    logic [127:0] key_k;
    logic [127:0] key_w;
    logic [127:0] key_x;
    logic [127:0] key_y;
    logic [127:0] key_z;
    logic [3:0]   status;
    int           answered [$];
    int           accepted;
    int           deleted;
    int           refilled;
    int           read_bubble;
    int           expected_bubbles;
    int           start;
    int           moved;
    int           row0;
    int           row1;

    pace_until(cycle + 300, 100, 64);
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      row0 = 64 + 8 * e;
      row1 = 192 + 8 * e;
      key_r = key_at(8'(row0), 8'(row1), random_key());
      key_q = key_at(8'(row0), 8'(row1 + 1), random_key());
      key_p = key_at(8'(row0 + 1), 8'(row1 + 2), random_key());
      key_k = key_at(8'(row0 + 1), 8'(row1 + 1), random_key());
      insert_paced(key_r, ruled_action(), 36, 100, status);
      insert_paced(key_q, ruled_action(), 36, 100, status);
      insert_paced(key_p, ruled_action(), 36, 100, status);
      pace_until(cycle + 20, 100, 64);

      filler.delete();
      for (int j = 0; j < e; j++) begin
        filler.push_back(key_at(8'(128 + 8 * e + j), 8'(8 * e + j), random_key()));
      end
      case_keys = '{key_k};
      case_first($sformatf("engine order, K in stash entry %0d", e), e == 0 ? insert_descriptor(key_k, ruled_action()) : insert_descriptor(filler[0], ruled_action()), accepted);
      start = accepted - 1;
      for (int j = 1; j < e; j++) begin
        put(insert_descriptor(filler[j], ruled_action()));
      end
      if (e > 0) begin
        put(insert_descriptor(key_k, ruled_action()));
      end
      case_lookups(32 * e + 120);
      moved = bubbles_between(start, cycle);
      if (moved != 2 * e + 4) begin
        error($sformatf("%s: %0d engine bubbles, not %0d", case_name, moved, 2 * e + 4));
      end
      foreach (filler[j]) begin
        put(lookup_of(filler[j], 80, 64));
      end
      put(lookup_of(key_p, 80, 64));
      put(lookup_of(key_q, 80, 64));
      put(lookup_of(key_r, 80, 64));
    end

    // every entry has been served, so the stash is empty and takes eight
    // INSERTs back to back
    for (int j = 0; j < STASH_ENTRIES; j++) begin
      later.push_back(key_at(8'(200 + j), 8'(100 + j), random_key()));
      send(insert_descriptor(later[j], ruled_action()), accepted);
      answered.push_back(accepted);
    end
    case_keys = later;
    case_lookups(40);
    foreach (answered[j]) begin
      expect_status(answered[j], STATUS_OK, $sformatf("INSERT %0d of %0d back to back after every entry was served", j + 1, STASH_ENTRIES));
    end
    case_lookups(400);

    // X is picked and then deleted, so the engine's read finds its entry
    // empty and the pointer moves past it to entry 1. Z refills entry 0
    // between the read and the next pick, and Y in entry 1 must be served
    // first. Z then settles in way 1 with no kick, so the engine needs five
    // bubbles (the empty read and two moves) where the other order needs
    // seven. If Z lands before the read, the engine moves Z in that read
    // instead, and then Y with one kick, in six bubbles.
    // Q goes to way 1 because the first of the keys above holds its way 0
    // row, and the moves of Q and W leave the pointer at entry 2.
    key_q = key_at(8'd200, 8'd120, random_key());
    key_w = key_at(8'd219, 8'd124, random_key());
    key_y = key_at(8'd217, 8'd120, random_key());
    key_z = key_at(8'd217, 8'd122, random_key());
    key_x = key_at(8'd218, 8'd123, random_key());
    put(insert_descriptor(key_q, ruled_action()));
    put(insert_descriptor(key_w, ruled_action()));
    pace_until(cycle + 100, 100, 64);
    case_keys = '{key_y, key_z, key_x, key_q};
    case_first("empty read", insert_descriptor(key_x, ruled_action()), accepted);
    start = accepted - 1;
    case_at(1, insert_descriptor(key_y, ruled_action()), accepted);
    case_at(2, delete_descriptor(key_x), deleted);
    case_at(19, insert_descriptor(key_z, ruled_action()), refilled);
    case_lookups(200);
    read_bubble = -1;
    foreach (engine_bubble_edges[i]) begin
      if (read_bubble < 0 && engine_bubble_edges[i] > deleted) begin
        read_bubble = engine_bubble_edges[i];
      end
    end
    expected_bubbles = refilled <= read_bubble - 3 ? 6 : 5;
    moved = bubbles_between(start, cycle);
    $display("%s: Z accepted %0d slots before the read bubble, %0d engine bubbles", case_name, read_bubble - refilled, moved);
    if (read_bubble < 0 || moved != expected_bubbles) begin
      error($sformatf("%s: %0d engine bubbles, not %0d, with Z accepted at edge %0d and the read bubble at edge %0d", case_name, moved, expected_bubbles, refilled, read_bubble));
    end
  endtask

  // Every INSERT writes its key and action into the lowest free stash entry,
  // which turns valid only on a miss. Each trial deletes the key in hand at
  // one point of a move, then sends an INSERT of a present key with action
  // B, which answers EXISTS and writes the freed entry. The INSERT comes in
  // the first slot after the DELETE's bubbles or in a slot around the
  // engine's next read, 18 slots after the DELETE. K moves with a read and a
  // final write. J finds P in way 0 and Q in way 1 and kicks P, so P is the
  // entry in hand after the swap and then settles in way 1.
  task test_exists_in_hand();
    // DELETE points: engine bubble after the INSERT (0 for the INSERT
    // itself), slots after it, whether J's move is used, and the engine
    // bubbles of the whole trial
    int           point_bubble [14] = '{0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4};
    int           point_delay [14] = '{1, 1, 2, 3, 4, 15, 1, 1, 2, 3, 1, 4, 15, 1};
    bit           point_kick [14] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
    int           point_moves [14] = '{1, 2, 2, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4, 4};
    // slots from the DELETE to the INSERT
    int           insert_delay [6] = '{3, 14, 15, 16, 17, 19};
    logic [127:0] key_k;
    logic [127:0] key_y;
    logic [127:0] key_p;
    logic [127:0] key_q;
    logic [127:0] key_j;
    logic [127:0] mover;
    logic [127:0] in_hand;
    logic [127:0] present;
    logic [127:0] later [$];
    logic [3:0]   status;
    int           answered [$];
    int           inserted;
    int           deleted;
    int           again;
    int           restored;
    int           reread;
    int           start;
    int           moved;
    int           at;
    int           trials;
    int           first;

    key_k = key_at(8'd232, 8'd24, random_key());
    key_y = key_at(8'd233, 8'd25, random_key());
    key_p = key_at(8'd234, 8'd26, random_key());
    key_q = key_at(8'd234, 8'd27, random_key());
    key_j = key_at(8'd234, 8'd27, random_key());
    case_keys = '{key_y, key_p, key_q};
    foreach (case_keys[k]) begin
      insert_paced(case_keys[k], ACTION_A, 40, 100, status);
      if (status != STATUS_OK) begin
        error($sformatf("EXISTS trials: INSERT %0d of the set-up answered %0d", k, status));
      end
    end
    case_lookups(20);
    trials = 0;
    first = cycle;

    foreach (point_bubble[p]) begin
      foreach (insert_delay[i]) begin
        mover = point_kick[p] ? key_j : key_k;
        in_hand = point_kick[p] ? key_p : key_k;
        present = point_kick[p] ? key_j : key_y;
        case_keys = point_kick[p] ? '{key_j, key_p, key_q} : '{key_k, key_y};
        case_first($sformatf("EXISTS into the entry in hand, DELETE %0d after bubble %0d, INSERT %0d after the DELETE", point_delay[p], point_bubble[p], insert_delay[i]),
                   insert_descriptor(mover, ACTION_A), inserted);
        start = inserted - 1;
        at = 0;
        if (point_bubble[p] > 0) begin
          case_bubble(inserted, point_bubble[p], at);
        end
        case_at(at + point_delay[p], delete_descriptor(in_hand), deleted);
        case_at(deleted - case_start + insert_delay[i], insert_descriptor(present, ACTION_B), again);
        case_lookups(deleted + 35 - cycle);
        put(lookup_of(in_hand, 80, 64));
        put(lookup_of(present, 80, 64));
        put(insert_descriptor(present, ACTION_B));
        put(lookup_of(present, 80, 64));
        expect_status(inserted, STATUS_OK, {case_name, ", INSERT"});
        expect_status(deleted, STATUS_OK, {case_name, ", DELETE"});
        expect_status(again, STATUS_EXISTS, {case_name, ", INSERT of a present key"});

        // the engine reads the emptied entry again, finds it free and stops
        moved = bubbles_between(start, cycle);
        reread = -1;
        foreach (engine_bubble_edges[b]) begin
          if (reread < 0 && engine_bubble_edges[b] > deleted) begin
            reread = engine_bubble_edges[b];
          end
        end
        if (moved != point_moves[p]) begin
          error($sformatf("%s: %0d engine bubbles, not %0d", case_name, moved, point_moves[p]));
        end
        // a move that still has a bubble after the DELETE's point reads again
        if (point_moves[p] > point_bubble[p] && reread != deleted + 18) begin
          error($sformatf("%s: engine read again at edge %0d, not 18 slots after the DELETE at edge %0d", case_name, reread, deleted));
        end

        trials = trials + 1;

        // J leaves way 0 row 234 to P again
        if (point_kick[p]) begin
          put(delete_descriptor(key_j));
          send(insert_descriptor(key_p, ACTION_A), restored);
          case_keys = '{key_p, key_q};
          case_bubble(restored, 2, at);
        end
      end
    end

    // the trials leave the stash empty, so it takes eight INSERTs back to back
    for (int j = 0; j < STASH_ENTRIES; j++) begin
      later.push_back(key_at(8'(240 + j), 8'(40 + j), random_key()));
      send(insert_descriptor(later[j], ruled_action()), inserted);
      answered.push_back(inserted);
    end
    foreach (later[j]) begin
      put(delete_descriptor(later[j]));
    end
    case_keys = '{key_k, key_y, key_p, key_q, key_j};
    case_lookups(60);
    foreach (answered[j]) begin
      expect_status(answered[j], STATUS_OK, $sformatf("INSERT %0d of %0d back to back after the EXISTS trials", j + 1, STASH_ENTRIES));
    end
    foreach (case_keys[k]) begin
      put(lookup_of(case_keys[k], 80, 64));
    end
    delete_paced(key_y, 0);
    delete_paced(key_p, 0);
    delete_paced(key_q, 0);
    case_lookups(40);
    $display("EXISTS into the entry in hand: %0d trials in %0d cycles", trials, cycle - first);
  endtask

  // Pairs of keys share both rows, so 512 keys fill both ways with no kick,
  // and a third key on a full pair can never leave the stash. With one
  // INSERT every 34 cycles and two bubbles per move, no INSERT finds the
  // stash full before the ways hold 512 keys, so the first FULL comes with
  // exactly 512 + STASH_ENTRIES keys present.
  task test_fill();
    logic [127:0] first [256];
    logic [127:0] second [256];
    logic [3:0]  status;
    int          fulls;
    int          accepted;
    make_rules();
    load_tables();
    for (int i = 0; i < 256; i++) begin
      first[i] = key_at(8'(i), 8'(i * 167 + 89), random_key());
      second[i] = key_at(8'(i), 8'(i * 167 + 89), random_key());
    end
    fulls = 0;
    for (int n = 0; n < WAY_ENTRIES + 24 && fulls < 2; n++) begin
      if (n < WAY_ENTRIES) begin
        insert_paced(n % 2 == 0 ? first[n / 2] : second[n / 2], ruled_action(), 34, 100, status);
      end else begin
        insert_paced(key_at(8'(n), 8'(n * 167 + 89), random_key()), ruled_action(), 34, 100, status);
      end
      if (status == STATUS_FULL) begin
        if (fulls == 0) begin
          $display("fill: first FULL with %0d keys present", model.flow_count());
          if (model.flow_count() != WAY_ENTRIES + STASH_ENTRIES) begin
            error($sformatf("INSERT %0d returned the first FULL with %0d keys present, not %0d", n, model.flow_count(), WAY_ENTRIES + STASH_ENTRIES));
          end
        end
        fulls = fulls + 1;
      end
    end
    if (fulls == 0) begin
      error($sformatf("INSERT never returned FULL, %0d keys present", model.flow_count()));
    end
    foreach (live[i]) begin
      put(lookup_of(live[i], 80, 64));
    end
    put(delete_descriptor(second[0]));
    put(delete_descriptor(first[1]));
    put(lookup_of(second[0], 80, 64));
    pace_until(cycle + 300, 100, 64);
    put(insert_descriptor(random_key(), ruled_action()));
    put(insert_descriptor(second[0], ruled_action()));
    pace_until(cycle + 100, 100, 64);
    foreach (live[i]) begin
      put(lookup_of(live[i], 80, 64));
    end
  endtask

  task test_counters();
    logic [127:0] key [12];
    logic [7:0]   rule [12] = '{8'd0, 8'd5, 8'd5, 8'd127, 8'd128, 8'd255, 8'd1, 8'd200, 8'd200, 8'd77, 8'd64, 8'd129};
    logic [31:0]  action;
    logic [3:0]   status;
    int           i;
    make_rules();
    load_tables();
    for (int k = 0; k < 12; k++) begin
      key[k] = key_at(8'(64 + k), 8'(192 + k), random_key());
      action = random_action();
      action[23:16] = rule[k];
      insert_paced(key[k], action, 36, 100, status);
    end
    pace_until(cycle + 40, 100, 64);

    repeat (8) put(lookup_of(key[1], 80, 16'($urandom)));
    put(read_counter_descriptor(5, 1'b0));
    put(read_counter_descriptor(5, 1'b1));
    repeat (6) begin
      put(lookup_of(key[1], 80, 16'($urandom)));
      put(lookup_of(key[2], 80, 16'($urandom)));
    end
    put(read_counter_descriptor(5, 1'b1));
    put(read_counter_descriptor(5, 1'b0));
    repeat (4) begin
      put(lookup_of(key[3], 80, 16'($urandom)));
      put(lookup_of(key[4], 80, 16'($urandom)));
    end
    put(read_counter_descriptor(127, 1'b0));
    put(read_counter_descriptor(128, 1'b1));
    put(read_counter_descriptor(128, 1'b0));
    put(lookup_of(key[5], 80, 16'hffff));
    put(read_counter_descriptor(255, 1'b0));
    put(lookup_of(key[5], 80, 16'hffff));
    put(lookup_of(key[5], 80, 16'hfffe));
    put(read_counter_descriptor(255, 1'b1));
    put(read_counter_descriptor(255, 1'b0));
    repeat (4) put(lookup_of(random_key(), 80, 16'($urandom)));
    put(read_counter_descriptor(0, 1'b0));
    put(lookup_of(key[0], 80, 16'($urandom)));
    put(read_counter_descriptor(0, 1'b0));
    put(read_counter_descriptor(0, 1'b1));
    repeat (5) begin
      put(lookup_of(key[7], 80, 16'hffff));
      put(lookup_of(key[8], 80, 16'hffff));
    end
    put(read_counter_descriptor(200, 1'b1));
    put(read_counter_descriptor(77, 1'b0));
    put(lookup_of(key[9], 80, 16'($urandom)));
    put(read_counter_descriptor(77, 1'b0));
    put(lookup_of(key[9], 80, 16'($urandom)));
    idle(1);
    put(read_counter_descriptor(77, 1'b1));
    put(lookup_of(key[9], 80, 16'($urandom)));
    idle(2);
    put(lookup_of(key[9], 80, 16'($urandom)));
    put(read_counter_descriptor(77, 1'b0));

    for (int n = 0; n < 1200; n++) begin
      if (n == 600) begin
        ready_percent = 60;
      end
      i = $urandom % 12;
      case ($urandom % 8)
        0: put(read_counter_descriptor(rule[i], 1'($urandom)));
        1: idle(1 + $urandom % 2);
        2: begin
          put(lookup_of(key[i], 80, 16'($urandom)));
          put(read_counter_descriptor(rule[i], 1'($urandom)));
        end
        3: put(lookup_of(random_key(), 80, 16'($urandom)));
        4: begin
          put(lookup_of(key[i], 80, 16'($urandom)));
          put(lookup_of(key[i ^ 1], 80, 16'($urandom)));
        end
        default: put(lookup_of(key[i], 80, 16'($urandom)));
      endcase
    end
    ready_percent = 100;
    for (int r = 0; r < 256; r += 17) begin
      put(read_counter_descriptor(8'(r), 1'b0));
      put(read_counter_descriptor(8'(r), 1'b1));
    end
    foreach (rule[k]) begin
      put(read_counter_descriptor(rule[k], 1'b0));
      put(read_counter_descriptor(rule[k], 1'b1));
    end
  endtask

  task test_writes();
    logic [3:0]   status;
    logic [127:0] key;
    logic [31:0]  action;
    logic [31:0]  hash;
    logic [47:0]  mac;
    logic [11:0]  vlan;
    logic [6:0]   row;
    int           entry;
    make_rules();
    load_tables();
    make_pool(16, 64, 32, 192, 32);
    for (int i = 0; i < 16; i++) begin
      action = ruled_action();
      action[13] = i % 2;
      insert_paced(pool[i], action, 36, 100, status);
    end
    pace_until(cycle + 40, 100, 64);
    for (int n = 0; n < 260; n++) begin
      ready_percent = n % 64 < 16 ? 60 : 100;
      entry = $urandom % 16;
      mac = vf_mac[entry];
      vlan = vf_vlan[entry];
      row = vf_row(mac, vlan);
      case ($urandom % 10)
        0: begin
          mac = {$urandom, 16'($urandom)};
          vlan = 12'($urandom);
          row = vf_row(mac, vlan);
          put(write_descriptor(4'($urandom % 2), {1'($urandom), row}, {99'($urandom), 1'b1, vlan, mac}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(write_descriptor(TABLE_VF_ACTION, {1'b0, row}, {$urandom, $urandom, $urandom, $urandom, $urandom}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(write_descriptor(TABLE_VF_ACTION, {1'b1, row}, {$urandom, $urandom, $urandom, $urandom, $urandom}));
          put(lookup_descriptor(pool_key(), mac, vlan, 16'($urandom)));
        end
        1: begin
          put(write_descriptor(4'(entry % 2), {1'($urandom), row}, {99'($urandom), 1'b0, vlan, mac}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(write_descriptor(4'(entry % 2), {1'($urandom), row}, {99'($urandom), 1'b1, vlan, mac}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
        end
        2: begin
          key = random_key();
          hash = toeplitz(key, secret_now);
          put(write_descriptor(TABLE_RSS, {5'd0, hash[6:4]}, {$urandom, $urandom, $urandom, $urandom, $urandom}));
          put(lookup_descriptor(key, {$urandom, 16'($urandom)}, 12'($urandom), 16'($urandom)));
        end
        3: begin
          key = pool[$urandom % 16];
          hash = toeplitz(key, secret_now);
          put(write_descriptor(TABLE_RSS, {5'($urandom), hash[6:4]}, {$urandom, $urandom, $urandom, $urandom, $urandom}));
          put(lookup_of(key, 50, 16'($urandom)));
          put(write_descriptor(TABLE_RSS, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom}));
          put(lookup_of(key, 50, 16'($urandom)));
        end
        4: begin
          secret_now = {$urandom, $urandom, $urandom, $urandom, $urandom};
          put(write_descriptor(TABLE_SECRET, 8'($urandom), secret_now));
          put(lookup_of(pool_key(), 50, 16'($urandom)));
          put(lookup_of(random_key(), 50, 16'($urandom)));
        end
        5: begin
          put(write_descriptor(4'(5 + $urandom % 11), {1'($urandom % 2), row}, {99'($urandom), 1'b1, vlan, mac}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(reserved_kind());
          put(lookup_of(pool_key(), 50, 16'($urandom)));
        end
        6: begin
          put(write_descriptor(TABLE_VF_KEY0, {1'($urandom), row}, {99'($urandom), 1'b1, vlan, mac}));
          put(write_descriptor(TABLE_VF_KEY1, {1'($urandom), row}, {99'($urandom), 1'b1, vlan, mac}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(write_descriptor(TABLE_VF_KEY0, {1'($urandom), row}, {99'($urandom), 1'b0, vlan, mac}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(write_descriptor(TABLE_VF_KEY0, {1'($urandom), row}, {99'($urandom), 1'b1, vlan, mac}));
        end
        7: begin
          put(write_descriptor(TABLE_VF_ACTION, {1'(entry % 2), row}, {$urandom, $urandom, $urandom, $urandom, $urandom}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(lookup_descriptor(pool_key(), mac, vlan, 16'($urandom)));
        end
        8: begin
          put(write_descriptor(4'(entry % 2), {1'($urandom), row}, {99'($urandom), 1'b1, vlan ^ 12'd1, mac}));
          put(lookup_descriptor(random_key(), mac, vlan, 16'($urandom)));
          put(write_descriptor(4'(entry % 2), {1'($urandom), row}, {99'($urandom), 1'b1, vlan, mac}));
        end
        default: begin
          put(random_write());
          put(lookup_of(pool_key(), 70, 16'($urandom)));
        end
      endcase
    end
  endtask

  // After a long enough stall with descriptors offered in every cycle,
  // every credit is out and every beat has reached the egress, so the FIFO
  // is full and its write pointer has come round to its head.
  task check_full_fifo(input int stall);
    int waiting;
    int position;
    waiting = 0;
    foreach (expected[i]) begin
      if (cycle - expected[i].accepted >= LATENCY - 1) begin
        waiting = waiting + 1;
      end
    end
    position = fifo_writes % FIFO_ENTRIES;
    full_seen[position] = 1'b1;
    if (stall >= 64) begin
      $display("credits: after a stall of %0d cycles at edge %0d, %0d descriptors outstanding, %0d beats in the output register and FIFO", stall, cycle, expected.size(), waiting);
    end
    if (expected.size() != CREDITS || waiting != CREDITS || bus.s_axis_tready) begin
      error($sformatf("after a stall of %0d cycles %0d descriptors are outstanding and %0d beats wait, not %0d and %0d (one in the output register, %0d in the FIFO), s_axis_tready %b",
                      stall, expected.size(), waiting, CREDITS, CREDITS, FIFO_ENTRIES, bus.s_axis_tready));
    end
  endtask

  task test_credits();
    int stall [16] = '{1, 2, 3, 5, 8, 9, 10, 11, 12, 16, 17, 20, 30, 64, 150, 4};
    int missing;
    make_rules();
    load_tables();
    make_pool(16, 64, 32, 192, 32);
    insert_pool(36);
    start_traffic(1'b1);
    foreach (stall[i]) begin
      ready_stall = 1'b1;
      idle(stall[i]);
      if (stall[i] >= 64) begin
        check_full_fifo(stall[i]);
      end
      ready_stall = 1'b0;
      idle(30 + $urandom % 20);
    end
    for (int n = 0; n < 60; n++) begin
      ready_stall = n % 2;
      idle(1);
    end
    ready_stall = 1'b0;
    idle(40);

    // A full FIFO with the write pointer at each of its entries, which
    // then takes no beat until the head has left. Between two stalls one
    // beat leaves, so one more arrives and the write pointer moves on by
    // one entry.
    for (int n = 0; n < FIFO_ENTRIES + 1; n++) begin
      ready_stall = 1'b1;
      idle(24);
      check_full_fifo(24);
      ready_stall = 1'b0;
      idle(1);
    end
    missing = 0;
    foreach (full_seen[i]) begin
      missing = missing + !full_seen[i];
    end
    if (missing != 0) begin
      error($sformatf("the FIFO was never full with the write pointer at %0d of its %0d entries", missing, FIFO_ENTRIES));
    end
    idle(40);
    stop_traffic();

    // stalls with every kind of descriptor
    start_traffic(1'b0);
    foreach (stall[i]) begin
      ready_stall = 1'b1;
      idle(stall[15 - i]);
      if (stall[15 - i] >= 64) begin
        check_full_fifo(stall[15 - i]);
      end
      ready_stall = 1'b0;
      idle(30 + $urandom % 20);
    end
    stop_traffic();
  endtask

  task test_reset_phase();
    int      length [10] = '{4, 5, 4, 6, 4, 7, 4, 5, 4, 4};
    realtime offset;
    realtime period;
    period = low_time + high_time;
    make_rules();
    make_pool(24, 0, 16, 128, 16);
    for (int k = 0; k < 10; k++) begin
      put(write_descriptor(TABLE_SECRET, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom}));
      load_rss(8);
      load_vf();
      start_traffic(1'b0);
      ready_percent = k % 3 == 0 ? 50 : 100;
      idle(20 + $urandom % 30);
      if (k == 9) begin
        ready_stall = 1'b1;
        idle(20);
      end
      offset = k == 0 ? 0.001 : k == 8 ? period - 0.001 : k == 9 ? period / 2 : period * (k % 8) / 8.0;
      pulse_reset(offset, length[k]);
      ready_stall = 1'b0;
      wait_sweep();
      idle(40);
      stop_traffic();
      if (first_accept_after_sweep != sweep_end_edge) begin
        error($sformatf("descriptor waiting at the end of the sweep at edge %0d was accepted at edge %0d", sweep_end_edge, first_accept_after_sweep));
      end
    end
    ready_percent = 100;

    for (int k = 0; k < 3; k++) begin
      reset_backlog(4 + 2 * k);
    end
    for (int k = 0; k < 8; k++) begin
      reset_random_start(k < 4 ? 4 : k == 4 ? 5 : k == 5 ? 9 : k == 6 ? 33 : 300, k % 2 == 0);
    end
  endtask

  // reset cases

  function realtime random_offset();
    return (low_time + high_time) * ($urandom % 1000) / 1000.0;
  endfunction

  // After a reset the stash is empty and takes eight INSERTs back to back,
  // earlier keys miss, counters read zero, DELETE finds nothing, and the
  // RSS rows, VF tables and secret are back at their reset values.
  task check_after_reset(input string what);
    int answered [$];
    int accepted;
    for (int j = 0; j < STASH_ENTRIES; j++) begin
      send(insert_descriptor(key_at(8'(16 * j + $urandom % 16), 8'($urandom), random_key()), ruled_action()), accepted);
      answered.push_back(accepted);
    end
    for (int j = 0; j < 8; j++) begin
      put(lookup_of(pool_key(), 70, 16'($urandom)));
      put(read_counter_descriptor(rules[j], 1'($urandom)));
    end
    put(delete_descriptor(pool_key()));
    foreach (answered[j]) begin
      expect_status(answered[j], STATUS_OK, $sformatf("%s: INSERT %0d of %0d back to back after the sweep", what, j + 1, STASH_ENTRIES));
    end
  endtask

  // The reset alone, while descriptors are in the pipeline and beats wait
  // under backpressure, with traffic going on through the reset and after
  // the sweep. rst_n falls in the low phase of clk once a descriptor was
  // accepted in the last four edges and two beats wait in the egress, and
  // the output stalls until the reset has taken hold, so both are still
  // there three edges later.
  task reset_backlog(input int length);
    int recent;
    int waiting;
    int waited;
    ready_percent = 30 + $urandom % 30;
    load_rss(8);
    load_vf();
    start_traffic(1'b0);
    idle(60 + $urandom % 40);
    waited = 0;
    do begin
      idle(1);
      waited = waited + 1;
      recent = 0;
      waiting = 0;
      foreach (expected[i]) begin
        if (expected[i].accepted >= cycle - 3) begin
          recent = recent + 1;
        end else if (expected[i].accepted <= cycle - (LATENCY - 1)) begin
          waiting = waiting + 1;
        end
      end
    end while ((recent == 0 || waiting < 2) && waited < 400);
    ready_stall = 1'b1;
    #(low_time * ($urandom % 900) / 1000.0);
    bus.rst_n = 1'b0;
    #(length * (low_time + high_time));
    bus.rst_n = 1'b1;
    ready_stall = 1'b0;
    $display("reset of %0d cycles sampled at edge %0d: %0d descriptors in the pipeline and %0d beats waiting dropped", length, reset_edge, dropped_inside, dropped_waiting);
    if (dropped_inside == 0 || dropped_waiting == 0) begin
      error($sformatf("reset sampled at edge %0d found %0d descriptors in the pipeline and %0d beats waiting, so it tests less than planned", reset_edge, dropped_inside, dropped_waiting));
    end
    wait_sweep();
    if (first_accept_after_sweep != sweep_end_edge) begin
      error($sformatf("descriptor waiting at the end of the sweep at edge %0d was accepted at edge %0d", sweep_end_edge, first_accept_after_sweep));
    end
    idle(150);
    ready_percent = 100;
    idle(60);
    stop_traffic();
  endtask

  // Random traffic under random backpressure runs for a random time, and
  // the reset of the given length comes while it runs or just after it
  // stops, with the engine, the pipeline and the egress busy. Traffic that
  // runs into the reset stops there, and the descriptor it holds is taken
  // at the end of the sweep.
  task reset_random_start(input int length, input bit running);
    ready_percent = 40 + $urandom % 61;
    put(write_descriptor(TABLE_SECRET, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom}));
    load_rss(8);
    load_vf();
    start_traffic(1'b0);
    idle(30 + $urandom % 300);
    if (!running) begin
      stop_traffic();
    end
    pulse_reset(random_offset(), length);
    traffic_on = 1'b0;
    $display("reset of %0d cycles sampled at edge %0d, traffic %0s: %0d descriptors in the pipeline and %0d beats waiting dropped", length, reset_edge, running ? "on" : "off", dropped_inside, dropped_waiting);
    wait_sweep();
    stop_traffic();
    if (running && first_accept_after_sweep != sweep_end_edge) begin
      error($sformatf("descriptor waiting at the end of the sweep at edge %0d was accepted at edge %0d", sweep_end_edge, first_accept_after_sweep));
    end

    // The descriptor taken at the end of the sweep may have filled a stash
    // entry, which the engine moves into the empty ways in two bubbles.
    ready_percent = 100;
    pace_until(cycle + 60, 0, 64);
    check_after_reset($sformatf("reset of %0d cycles", length));
    ready_percent = 60;
    start_traffic(1'b0);
    idle(100);
    stop_traffic();
    ready_percent = 100;
  endtask

  // A descriptor at the pins from the moment rst_n rises, or first in the
  // cycle where s_axis_tready rises, is accepted at the first edge with
  // s_axis_tready high and at no edge before.
  task reset_first_access(input logic [255:0] descriptor, input bit at_ready, input int length);
    int accepted;
    start_traffic(1'b0);
    idle(20 + $urandom % 40);
    stop_traffic();
    pulse_reset(random_offset(), length);
    if (at_ready) begin
      do begin
        @(negedge bus.clk);
      end while (!bus.s_axis_tready);
    end
    send(descriptor, accepted);
    if (accepted != sweep_end_edge) begin
      error($sformatf("%s presented %0s was accepted at edge %0d, the sweep ended at edge %0d", describe(descriptor), at_ready ? "as s_axis_tready rose" : "from release", accepted, sweep_end_edge));
    end
    if (descriptor[255:253] == KIND_INSERT) begin
      expect_status(accepted, STATUS_OK, "INSERT in the first cycle after the sweep");
    end
    put(lookup_of(descriptor[127:0], 70, 64));
    put(read_counter_descriptor(descriptor[7:0], 1'b0));
  endtask

  task test_reset_stash();
    int          after_reset [$];
    int          accepted;
    int          at;
    int          first;
    logic [255:0] first_descriptor;
    logic [127:0] old [$];
    logic [127:0] chain [$];
    realtime     period;
    period = low_time + high_time;
    make_rules();
    load_tables();
    make_pool(16, 64, 32, 192, 32);
    insert_pool(36);

    // reset alone, in mid-traffic, at its minimum length
    start_traffic(1'b1);
    idle(30);
    pulse_reset(period * 0.3, 4);
    wait_sweep();
    idle(20);
    stop_traffic();
    foreach (pool[i]) begin
      put(lookup_of(pool[i], 80, 64));
    end

    // a full stash, with the engine kicking a key that can never settle
    load_vf();
    old.delete();
    for (int i = 0; i < 3; i++) begin
      old.push_back(key_at(8'd7, 8'd9, random_key()));
    end
    for (int i = 0; i < 9; i++) begin
      old.push_back(key_at(8'(100 + i), 8'(200 + i), random_key()));
    end
    put(insert_descriptor(old[0], ruled_action()));
    put(insert_descriptor(old[1], ruled_action()));
    pace_until(cycle + 80, 100, 64);
    for (int i = 2; i < 12; i++) begin
      put(insert_descriptor(old[i], ruled_action()));
    end
    put(lookup_of(old[2], 80, 64));
    pulse_reset(period * 0.6, 4);
    send(insert_descriptor(old[3], ruled_action()), first);
    if (first != sweep_end_edge) begin
      error($sformatf("INSERT waiting at the end of the sweep at edge %0d was accepted at edge %0d", sweep_end_edge, first));
    end
    after_reset.delete();
    after_reset.push_back(first);
    for (int i = 4; i < 12; i++) begin
      send(insert_descriptor(old[i], ruled_action()), accepted);
      after_reset.push_back(accepted);
    end
    foreach (old[i]) begin
      put(lookup_of(old[i], 80, 64));
    end
    // the engine's first final write comes at least 16 cycles after its
    // first read, so the ninth INSERT still finds every entry taken
    foreach (after_reset[i]) begin
      expect_status(after_reset[i], i < STASH_ENTRIES ? STATUS_OK : STATUS_FULL, $sformatf("INSERT %0d after reset over a full stash", i + 1));
    end
    for (int i = 0; i < 8; i++) begin
      put(read_counter_descriptor(rules[i], 1'b0));
    end
    pace_until(cycle + 100, 100, 64);

    // reset in the middle of a six-kick move
    load_vf();
    load_rss(256);
    build_chain(0, 36);
    chain.delete();
    for (int k = 0; k < 8; k++) begin
      chain.push_back(chain_keys[0][k]);
    end
    case_keys = chain;
    case_first("reset during a move", insert_descriptor(chain_keys[0][0], random_action()), accepted);
    case_bubble(accepted, 5, at);
    start_traffic(1'b1);
    pulse_reset(period * 0.9, 4);
    wait_sweep();
    stop_traffic();
    foreach (chain[k]) begin
      put(lookup_of(chain[k], 80, 64));
    end
    send(insert_descriptor(chain_keys[0][0], random_action()), accepted);
    put(lookup_of(chain_keys[0][0], 80, 64));
    expect_status(accepted, STATUS_OK, "INSERT after a reset during a move");

    // beats waiting on the output when the reset acts
    ready_stall = 1'b1;
    start_traffic(1'b0);
    idle(30);
    pulse_reset(period * 0.45, 4);
    idle(2);
    ready_stall = 1'b0;
    wait_sweep();
    idle(30);
    stop_traffic();

    // a descriptor of each kind in the first cycle after the reset
    for (int k = 0; k < 12; k++) begin
      case (k % 6)
        0: first_descriptor = lookup_of(pool_key(), 80, 16'($urandom));
        1: first_descriptor = insert_descriptor(pool_key(), ruled_action());
        2: first_descriptor = delete_descriptor(pool_key());
        3: first_descriptor = write_descriptor(TABLE_RSS, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom});
        4: first_descriptor = read_counter_descriptor(rules[k % 8], 1'($urandom));
        default: first_descriptor = reserved_kind();
      endcase
      reset_first_access(first_descriptor, k >= 6, 4 + k % 3);
    end

    test_scan_mode();
  endtask

  // test mode

  // Samples a quarter period after the falling scan_clk edge what the next
  // rising edge will see, as monitor does for clk. Only status beats are
  // predicted here, because no SRAM is read in test_mode.
  task scan_watch();
    pending_t    item;
    logic [1:0]  user;
    logic [63:0] data;
    bit          open;
    while (scan_watching) begin
      @(negedge bus.scan_clk);
      #(scan_quarter);
      scan_edge = scan_edge + 1;
      if (bus.m_axis_tvalid && bus.m_axis_tready) begin
        if (scan_expected.size() == 0) begin
          error($sformatf("test mode: beat at scan edge %0d with no descriptor outstanding: user %0d data %h", scan_edge, bus.m_axis_tuser, bus.m_axis_tdata));
        end else begin
          item = scan_expected.pop_front();
          scan_answered = scan_answered + 1;
          model.predict(item.descriptor, user, data, open);
          if (bus.m_axis_tuser !== user || (user != BEAT_DECISION && bus.m_axis_tdata !== data)) begin
            error($sformatf("test mode: beat at scan edge %0d for %s expected user %0d data %h, got user %0d data %h",
                            scan_edge, describe(item.descriptor), user, data, bus.m_axis_tuser, bus.m_axis_tdata));
          end
          if (scan_edge - item.accepted != LATENCY) begin
            error($sformatf("test mode: beat for %s accepted at scan edge %0d left at scan edge %0d", describe(item.descriptor), item.accepted, scan_edge));
          end
        end
      end
      if (bus.s_axis_tvalid && bus.s_axis_tready) begin
        item.descriptor = bus.s_axis_tdata;
        item.accepted = scan_edge;
        scan_expected.push_back(item);
        scan_accept_edge = scan_edge;
      end
    end
  endtask

  task scan_send(input logic [255:0] descriptor);
    bus.s_axis_tdata = descriptor;
    bus.s_axis_tvalid = 1'b1;
    do begin
      @(negedge bus.scan_clk);
    end while (scan_accept_edge != scan_edge);
    bus.s_axis_tvalid = 1'b0;
  endtask

  // In test_mode scan_clk runs every register, rst_n bypasses the
  // synchroniser, and no SRAM or register file is enabled. A reset there
  // runs the sweep on scan_clk without writing a table, so after test_mode
  // falls, with no reset in between, every table and counter must read as
  // before. The stash is flops and is emptied by that reset, so the engine
  // must have moved every key into the ways first. The reset also restores
  // the secret.
  task test_scan_mode();
    logic [127:0] keys [$];
    logic [3:0]   status;
    logic [6:0]   row;
    int           release_at;
    int           ready_at;
    int           waited;

    // tables, flows and counters in the functional mode
    load_tables();
    keys.delete();
    for (int i = 0; i < 16; i++) begin
      keys.push_back(key_at(8'(32 + 3 * (i / 2)), 8'(160 + 5 * i), random_key()));
      insert_paced(keys[i], ruled_action(), 36, 100, status);
      if (status != STATUS_OK) begin
        error($sformatf("test mode: INSERT %0d before test_mode answered %0d", i, status));
      end
    end
    pace_until(cycle + 200, 100, 16'($urandom));
    if (engine_bubble_edges.size() > 0 && engine_bubble_edges[$] > cycle - 64) begin
      error($sformatf("test mode: engine still moving at edge %0d, last bubble at %0d", cycle, engine_bubble_edges[$]));
    end

    // The SRAMs hold their read data through test_mode, so the last lookup
    // leaves both flow action words invalid for the engine's read there.
    put(lookup_of(key_at(8'd250, 8'd250, random_key()), 100, 64));
    while (expected.size() != 0) begin
      @(negedge bus.clk);
    end
    idle(4);

    // Both clocks are low when test_mode changes, so the root clock gets
    // no extra edge.
    scan_mode = 1'b1;
    bus.test_request = 1'b1;
    scan_edge = 0;
    scan_accept_edge = -1;
    scan_answered = 0;
    scan_expected.delete();
    scan_watching = 1'b1;
    bus.scan_run = 1'b1;
    fork
      scan_watch();
    join_none
    repeat (3) @(negedge bus.scan_clk);
    if (!bus.s_axis_tready) begin
      error("test mode: s_axis_tready low before the reset");
    end

    // rst_n acts at the first scan_clk edge that samples it
    bus.rst_n = 1'b0;
    @(negedge bus.scan_clk);
    #(scan_quarter * 1.5);
    if (bus.s_axis_tready !== 1'b0) begin
      error("test mode: s_axis_tready still high after the scan_clk edge that sampled rst_n low");
    end
    repeat (3) @(negedge bus.scan_clk);
    bus.rst_n = 1'b1;
    release_at = scan_edge + 1;

    // sweep on scan_clk
    waited = 0;
    while (waited < SWEEP + 2 * SWEEP_SLACK) begin
      @(negedge bus.scan_clk);
      #(scan_quarter * 1.5);
      waited = waited + 1;
      if (bus.m_axis_tvalid) begin
        error($sformatf("test mode: m_axis_tvalid high at scan edge %0d, inside reset or sweep", scan_edge));
      end
      if (bus.s_axis_tready) begin
        break;
      end
    end
    ready_at = scan_edge;
    if (scan_edge <= release_at + SWEEP || scan_edge > release_at + SWEEP + SWEEP_SLACK) begin
      error($sformatf("test mode: s_axis_tready rose at scan edge %0d after release at %0d, outside %0d to %0d", scan_edge, release_at, SWEEP + 1, SWEEP + SWEEP_SLACK));
    end
    @(negedge bus.scan_clk);

    // descriptors on scan_clk, with WRITEs that must not reach the tables
    for (int entry = 0; entry < 4; entry++) begin
      row = vf_row(vf_mac[entry], vf_vlan[entry]);
      scan_send(write_descriptor(4'(entry % 2), {1'b0, row}, {99'($urandom), 1'b1, vf_vlan[entry], vf_mac[entry] ^ 48'h1}));
      scan_send(write_descriptor(TABLE_VF_ACTION, {1'(entry % 2), row}, {$urandom, $urandom, $urandom, $urandom, $urandom}));
      scan_send(write_descriptor(TABLE_RSS, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom}));
      scan_send(lookup_of(keys[entry], 100, 64));
    end
    scan_send(write_descriptor(4'd9, 8'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom}));
    scan_send(reserved_kind());

    // The engine places this INSERT in way 0 over the row of the first key,
    // and that write must not reach the array.
    scan_send(insert_descriptor(key_at(flow_row0(keys[0]), 8'd251, random_key()), ruled_action()));
    repeat (3 * BUBBLE_SPACING) @(negedge bus.scan_clk);
    waited = 0;
    while (scan_expected.size() != 0 && waited < 40) begin
      @(negedge bus.scan_clk);
      waited = waited + 1;
    end
    if (scan_expected.size() != 0) begin
      error($sformatf("test mode: %0d descriptors never answered on scan_clk", scan_expected.size()));
    end
    $display("test mode: s_axis_tready rose %0d scan_clk edges after release, %0d descriptors answered on scan_clk", ready_at - release_at, scan_answered);

    // back to the functional mode, with no reset
    scan_watching = 1'b0;
    bus.scan_run = 1'b0;
    @(negedge bus.scan_clk);
    @(negedge bus.clk);
    bus.test_request = 1'b0;
    shown_known = 1'b0;
    scan_mode = 1'b0;
    model.secret = SECRET_AFTER_RESET;
    secret_now = SECRET_AFTER_RESET;
    idle(2);

    foreach (keys[i]) begin
      put(lookup_of(keys[i], 100, 16'($urandom)));
      put(lookup_of(random_key(), 100, 16'($urandom)));
    end
    for (int i = 0; i < 8; i++) begin
      put(read_counter_descriptor(rules[i], 1'b0));
      put(read_counter_descriptor(rules[i], 1'b1));
    end
    foreach (keys[i]) begin
      put(delete_descriptor(keys[i]));
      put(lookup_of(keys[i], 100, 64));
    end
  endtask

  task run_test();
    wait_sweep();
    case (test_name)
      "workload": test_workload();
      "churn": test_churn();
      "random": test_random();
      "delete_lookup": test_delete_lookup();
      "delete_motion": test_delete_motion();
      "fill": test_fill();
      "counters": test_counters();
      "writes": test_writes();
      "credits": test_credits();
      "reset_phase": test_reset_phase();
      "reset_stash": test_reset_stash();
      default: error($sformatf("no run named %s", test_name));
    endcase
  endtask

  task finish_run();
    int waited;
    bus.s_axis_tvalid = 1'b0;
    ready_stall = 1'b0;
    ready_percent = 100;
    waited = 0;
    while ((expected.size() != 0 || in_reset) && waited < 400) begin
      @(negedge bus.clk);
      waited = waited + 1;
    end
    idle(4);
    if (expected.size() != 0) begin
      error($sformatf("%0d descriptors never answered, first %s accepted at edge %0d", expected.size(), describe(expected[0].descriptor), expected[0].accepted));
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d descriptors, %0d beats, %0d resets, INSERT of an absent key %0d OK %0d FULL, %0d engine bubbles, at most %0d outstanding",
             test_name, accepted_total, beats_total, resets_seen, ok_answers, full_answers, engine_bubbles, max_outstanding);
    if (worst_latency == 0) begin
      error("no LOOKUP left with the output free");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task main();
    int skew_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns)) begin
      scan_period_ns = 10.0;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 40000;
    end
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = -1;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = -1;
    end
    if ($value$plusargs("edge_skew_ps=%d", skew_ps)) begin
      edge_skew = skew_ps / 1000.0;
    end else begin
      edge_skew = 0.0;
    end
    void'($urandom(seed));
    low_time = $floor(period_ns * 500.0) / 1000.0;
    high_time = period_ns - low_time;
    quarter_time = $floor(period_ns * 250.0) / 1000.0;
    scan_quarter = scan_period_ns / 4.0;

    model = new();
    cycle = 0;
    errors = 0;
    accepted_total = 0;
    beats_total = 0;
    accept_edge = -1;
    worst_latency = 0;
    max_outstanding = 0;
    full_answers = 0;
    ok_answers = 0;
    engine_bubbles = 0;
    last_ready_low = -1000;
    last_delete = -100;
    last_bubble = -100;
    insert_since_reset = 1'b0;
    held = 1'b0;
    held_data = '0;
    held_user = '0;
    shown_known = 1'b0;
    shown_beat = '0;
    fifo_writes = 0;
    foreach (full_seen[i]) begin
      full_seen[i] = 1'b0;
    end
    dropped_inside = 0;
    dropped_waiting = 0;
    started = 1'b0;
    rst_sampled_low = 1'b0;
    in_reset = 1'b0;
    released = 1'b0;
    late_reported = 1'b0;
    reset_edge = -100;
    release_edge = -100;
    flush_edge = -100;
    sweep_end_edge = -1;
    first_accept_after_sweep = -1;
    resets_seen = 0;
    ready_percent = 100;
    ready_stall = 1'b0;
    traffic_on = 1'b0;
    traffic_running = 0;
    scan_mode = 1'b0;
    scan_watching = 1'b0;
    scan_edge = 0;
    scan_accept_edge = -1;
    scan_answered = 0;
    window_start = 0;
    window_end = 0;
    window_accepted = 0;

    bus.rst_n = 1'b0;
    bus.s_axis_tvalid = 1'b0;
    bus.s_axis_tdata = '0;
    bus.m_axis_tready = 1'b1;
    bus.test_request = 1'b0;
    bus.scan_run = 1'b0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;

    fork
      tick();
      ready_driver();
      watchdog();
      edge_watch();
    join_none

    repeat (6) @(negedge bus.clk);
    bus.rst_n = 1'b1;
    run_test();
    finish_run();
  endtask

endclass

module fse_tb;

  fse_ports bus ();
  fse_bench bench;

  // scan_out is a plain net here and not a member of the interface. Verilator
  // (5.046) raises a member's trigger at every write rather than at every
  // change, and a netlist rewrites scan_out whenever its cone is evaluated,
  // which sets the trigger again; with the class reading the member, the
  // scheduler's NBA region never converged at time zero. The class reads a
  // copy that is written only when the net changes.
  logic [7:0] scan_out;

  always @(scan_out) begin
    if (bench != null) begin
      bench.scan_out_seen = scan_out;
    end
  end

  fse dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .s_axis_tdata  (bus.s_axis_tdata),
    .s_axis_tvalid (bus.s_axis_tvalid),
    .s_axis_tready (bus.s_axis_tready),
    .m_axis_tdata  (bus.m_axis_tdata),
    .m_axis_tuser  (bus.m_axis_tuser),
    .m_axis_tvalid (bus.m_axis_tvalid),
    .m_axis_tready (bus.m_axis_tready),
    .scan_clk      (bus.scan_clk),
    .test_mode     (bus.test_mode),
    .scan_en       (bus.scan_en),
    .scan_in       (bus.scan_in),
    .scan_out      (scan_out)
  );

  // The clock is made here rather than in the class, so that every clock
  // derived from it inside the block sees an ordinary module signal.
  real period_ns;
  realtime low_time;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    low_time = $floor(period_ns * 500.0) / 1000.0;
    bus.rise_time = 0.0;
    bus.clk = 1'b0;
    forever begin
      #(low_time);
      bus.rise_time = $realtime;
      bus.clk = 1'b1;
      #(period_ns - low_time);
      bus.clk = 1'b0;
    end
  end

  // The pin is written here, because logic of a netlist that depends on
  // test_mode alone is not evaluated again when the class writes the pin
  // through the virtual interface.
  initial begin
    bus.test_mode = 1'b0;
    forever begin
      @(bus.test_request);
      bus.test_mode = bus.test_request;
    end
  end

  // scan_clk runs only while the bench sets scan_run
  real scan_period_ns;

  initial begin
    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns)) begin
      scan_period_ns = 10.0;
    end
    bus.scan_rise_time = 0.0;
    bus.scan_clk = 1'b0;
    forever begin
      wait (bus.scan_run);
      #(scan_period_ns / 2.0);
      bus.scan_rise_time = $realtime;
      bus.scan_clk = 1'b1;
      #(scan_period_ns / 2.0);
      bus.scan_clk = 1'b0;
    end
  end

  initial begin
    bench = new(bus);
    bench.scan_out_seen = scan_out;
    bench.main();
  end

endmodule
