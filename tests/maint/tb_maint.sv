// Testbench for the maintenance state machine with a monitor of every edge.
module tb_maint;

  localparam int SETTLE = 256;

  localparam logic [2:0] SERVICE  = 3'd0;
  localparam logic [2:0] PAUSING  = 3'd1;
  localparam logic [2:0] DRAINING = 3'd2;
  localparam logic [2:0] EMPTY    = 3'd3;
  localparam logic [2:0] LEAVING  = 3'd4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        wanted = 1'b0;
  logic [19:0] quiet_cycles = 20'd900;
  logic        arrival = 1'b0;
  logic        path_idle = 1'b0;
  logic        links_idle = 1'b0;
  logic        store_empty = 1'b0;
  logic        rebuild_busy;
  logic        rebuild, pause, hold;
  logic [2:0]  state;
  logic [3:0]  seen;

  always #5 clk = ~clk;

  maintenance dut (
    .clk, .rst, .wanted, .quiet_cycles, .arrival, .path_idle, .links_idle, .store_empty,
    .rebuild_busy, .rebuild, .state, .pause, .hold, .seen
  );

  // RETRY STORE
  // rebuild_busy is registered after the pulse, as the retry store gives it
  int busy_length = 40;
  int busy_left = 0;

  always @(posedge clk)
    if (rebuild) busy_left <= busy_length;
    else if (busy_left > 0) busy_left <= busy_left - 1;

  assign rebuild_busy = busy_left != 0;

  // CASE BOOKKEEPING
  string case_name = "";
  int    case_errors = 0;
  int    passed = 0;
  int    failed = 0;

  function automatic void fail(string message);
    case_errors++;
    if (case_errors <= 12) $display("  %s: %s", case_name, message);
  endfunction

  function automatic string name_of(logic [2:0] value);
    case (value)
      SERVICE:  return "service";
      PAUSING:  return "pausing";
      DRAINING: return "draining";
      EMPTY:    return "empty";
      LEAVING:  return "leaving";
      default:  return $sformatf("state %0d", value);
    endcase
  endfunction

  // MONITOR
  // Runs are kept for the last three edges, so a move to draining or empty may lag the end of
  // its run by two edges but never come before it.
  logic        armed = 1'b0;
  logic [2:0]  previous = SERVICE;
  int          quiet_run [3] = '{0, 0, 0};   // no arrival, ending at this edge and the two before
  int          idle_run [3] = '{0, 0, 0};    // all three idle inputs high
  int          quiet_since_reset = 0;
  logic [2:0]  busy_edges = 3'b111;          // an idle input low at this edge and the two before
  logic [3:0]  level_last = '0;
  logic        rst_last = 1'b1;
  logic        reached = 1'b0;
  logic        visited_leaving = 1'b0;
  logic        busy_seen = 1'b0;
  int          pulses = 0;
  int          pulses_case = 0;

  function automatic int longest(int a, int b, int c);
    return a > b ? (a > c ? a : c) : (b > c ? b : c);
  endfunction

  function automatic void episode_end(string how);
    if (pulses != (visited_leaving ? 1 : 0))
      fail($sformatf("%0d rebuild pulse cycles in a maintenance visit that %s leaving, ended by %s",
                     pulses, visited_leaving ? "went through" : "did not go through", how));
    pulses = 0;
    visited_leaving = 1'b0;
    reached = 1'b0;
  endfunction

  always @(posedge clk) begin : monitor
    logic       r, want, arrived, idle_now, busy;
    logic [3:0] level;

    r        = rst;
    want     = wanted;
    arrived  = arrival;
    idle_now = path_idle && links_idle && store_empty;
    busy     = rebuild_busy;
    level    = {store_empty, links_idle, path_idle, 1'b0};

    quiet_run[2] = quiet_run[1];
    quiet_run[1] = quiet_run[0];
    quiet_run[0] = arrived ? 0 : quiet_run[0] + 1;
    quiet_since_reset = (arrived || r) ? 0 : quiet_since_reset + 1;
    idle_run[2] = idle_run[1];
    idle_run[1] = idle_run[0];
    idle_run[0] = idle_now ? idle_run[0] + 1 : 0;
    busy_edges = {busy_edges[1:0], !idle_now};

    #1;
    if (!armed) begin
      armed    = r;
      previous = SERVICE;
      rst_last = r;
    end else begin
      // OUTPUTS OF EACH STATE
      if ((^{state, pause, hold, rebuild, seen}) === 1'bx) fail("unknown output after reset");
      if (state > LEAVING) fail($sformatf("state value %0d", state));
      if (pause !== (state != SERVICE)) fail($sformatf("pause %b in %s", pause, name_of(state)));
      if (hold !== (state == DRAINING || state == EMPTY || state == LEAVING))
        fail($sformatf("hold %b in %s", hold, name_of(state)));

      if (rebuild) begin
        pulses++;
        pulses_case++;
        if (state == SERVICE || state == PAUSING) fail($sformatf("rebuild pulse in %s", name_of(state)));
      end

      // TRANSITIONS
      if (r) begin
        if (state != SERVICE) fail($sformatf("%s after a reset edge", name_of(state)));
        episode_end("a reset");
      end else begin
        case (previous)
          SERVICE:
            if (state != (want ? PAUSING : SERVICE))
              fail($sformatf("service to %s with the request %b", name_of(state), want));
          PAUSING:
            if (!want && state != SERVICE)
              fail($sformatf("pausing to %s on a withdrawn request", name_of(state)));
            else if (want && state == DRAINING && longest(quiet_run[0], quiet_run[1], quiet_run[2]) < quiet_cycles)
              fail($sformatf("draining after %0d cycles without an arrival, MAINT_QUIET %0d",
                             longest(quiet_run[0], quiet_run[1], quiet_run[2]), quiet_cycles));
            else if (want && state != PAUSING && state != DRAINING)
              fail($sformatf("pausing to %s", name_of(state)));
          DRAINING:
            if (!want && state != (reached ? LEAVING : SERVICE))
              fail($sformatf("draining to %s on a withdrawn request, empty %s reached",
                             name_of(state), reached ? "was" : "was not"));
            else if (want && state == EMPTY && longest(idle_run[0], idle_run[1], idle_run[2]) < SETTLE)
              fail($sformatf("empty after an idle run of %0d cycles", longest(idle_run[0], idle_run[1], idle_run[2])));
            else if (want && state != DRAINING && state != EMPTY)
              fail($sformatf("draining to %s", name_of(state)));
          EMPTY:
            if (!want && state != LEAVING)
              fail($sformatf("empty to %s on a withdrawn request", name_of(state)));
            else if (want && state == DRAINING && busy_edges == 3'b000)
              fail("empty to draining with the path idle");
            else if (want && state != EMPTY && state != DRAINING)
              fail($sformatf("empty to %s", name_of(state)));
          LEAVING:
            if (state == SERVICE && (!busy_seen || busy))
              fail(busy ? "service while rebuild_busy is high" : "service before rebuild_busy was seen high");
            else if (state != SERVICE && state != LEAVING)
              fail($sformatf("leaving to %s", name_of(state)));
          default: ;
        endcase

        if (previous == LEAVING && busy) busy_seen = 1'b1;
        if (state == LEAVING && previous != LEAVING) begin
          visited_leaving = 1'b1;
          busy_seen       = 1'b0;
        end
        if (state == EMPTY) reached = 1'b1;
        if (state == SERVICE && previous != SERVICE) episode_end("a return to service");
      end

      // SEEN BITS
      // A bit may lag its input by one edge. The quiet bit may not rise before MAINT_QUIET
      // cycles without an arrival, and must have risen one edge after that. It may also fall
      // one edge after an arrival.
      if (!r && !rst_last) begin
        for (int i = 1; i < 4; i++)
          if (level[i] == level_last[i] && seen[i] !== level[i])
            fail($sformatf("seen[%0d] %b with its input %b for two edges", i, seen[i], level[i]));
        if (seen[0] && quiet_run[0] < quiet_cycles && quiet_run[1] < quiet_cycles)
          fail($sformatf("quiet bit set after %0d cycles without an arrival, MAINT_QUIET %0d",
                         quiet_run[1], quiet_cycles));
        if (!seen[0] && quiet_since_reset > quiet_cycles)
          fail($sformatf("quiet bit clear after %0d cycles without an arrival, MAINT_QUIET %0d",
                         quiet_since_reset, quiet_cycles));
      end
      level_last = level;
      rst_last   = r;
      previous   = state;
    end
  end

  // STEPS
  // Inputs change 2 ns after an edge and are sampled by the next one, and outputs are read there.
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic set_idle(logic value);
    path_idle   = value;
    links_idle  = value;
    store_empty = value;
  endtask

  task automatic expect_state(logic [2:0] value, string where);
    if (state != value) fail($sformatf("%s, expected %s, got %s", where, name_of(value), name_of(state)));
  endtask

  // a move may lag the end of its run by two edges
  task automatic within_two(logic [2:0] value, string where);
    for (int i = 0; i < 2 && state != value; i++) step();
    expect_state(value, $sformatf("two edges after %s", where));
  endtask

  // steps until the state reads value, at most limit edges
  task automatic wait_state(logic [2:0] value, int limit, string where);
    int edges = 0;
    while (state != value && edges < limit) begin
      step();
      edges++;
    end
    if (state != value)
      fail($sformatf("%s: still %s after %0d edges, expected %s", where, name_of(state), limit, name_of(value)));
  endtask

  task automatic restart();
    wanted  = 1'b0;
    arrival = 1'b0;
    set_idle(1'b0);
    rst = 1'b1;
    step(3);
    rst = 1'b0;
    step();
  endtask

  task automatic start(string name);
    case_name    = name;
    case_errors  = 0;
    pulses_case  = 0;
    quiet_cycles = 20'd900;
    busy_length  = 40;
    restart();
  endtask

  task automatic finish();
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", case_name, case_errors);
    end
  endtask

  // service to pausing with arrivals on every edge, so the quiet count stays short
  task automatic to_pausing();
    arrival = 1'b1;
    wanted  = 1'b1;
    step();
    expect_state(PAUSING, "one edge after the request");
  endtask

  // pausing to draining with the path busy, then quiet
  task automatic to_draining(int quiet = 8);
    quiet_cycles = 20'(quiet);
    set_idle(1'b0);
    to_pausing();
    arrival = 1'b0;
    wait_state(DRAINING, quiet + 4, "entering draining");
  endtask

  task automatic to_empty();
    to_draining();
    set_idle(1'b1);
    wait_state(EMPTY, SETTLE + 4, "entering empty");
  endtask

  task automatic to_leaving(int length);
    busy_length = length;
    to_empty();
    wanted = 1'b0;
    step();
    expect_state(LEAVING, "one edge after the withdrawal in empty");
  endtask

  // CASES
  task automatic case_request();
    start("request_to_pausing");
    arrival      = 1'b1;
    quiet_cycles = 20'd1;
    set_idle(1'b1);
    step(500);
    expect_state(SERVICE, "500 edges without a request");
    arrival = 1'b0;
    step(500);
    expect_state(SERVICE, "500 quiet and idle edges without a request");

    wanted = 1'b1;
    step();
    expect_state(PAUSING, "one edge after the request");
    finish();

    start("pausing_held");
    to_pausing();
    for (int i = 0; i < 2000; i++) begin
      arrival = (i % 50) == 0;
      step();
      expect_state(PAUSING, "arrivals 49 cycles apart with MAINT_QUIET 900");
    end
    finish();
  endtask

  // Runs of MAINT_QUIET - 1 quiet cycles between arrivals keep pausing. A run of exactly
  // MAINT_QUIET followed at once by an arrival must end it.
  task automatic case_quiet_boundary();
    int quiet_values [3] = '{1, 7, 900};
    foreach (quiet_values[n]) begin
      int quiet = quiet_values[n];
      start($sformatf("quiet_boundary_%0d", quiet));
      quiet_cycles = 20'(quiet);
      to_pausing();
      for (int round = 0; round < 6; round++) begin
        arrival = 1'b0;
        step(quiet - 1);
        arrival = 1'b1;
        step();
        expect_state(PAUSING, $sformatf("%0d quiet cycles between arrivals", quiet - 1));
      end

      arrival = 1'b0;
      step(quiet);
      arrival = 1'b1;
      step(2);
      expect_state(DRAINING, $sformatf("two edges after a run of %0d quiet cycles", quiet));
      step(20);
      expect_state(DRAINING, "arrivals in draining");
      finish();
    end

    start("quiet_latency");
    quiet_cycles = 20'd300;
    to_pausing();
    arrival = 1'b0;
    step(300);
    within_two(DRAINING, "the 300th quiet cycle");
    finish();
  endtask

  // A count that wraps past MAINT_QUIET 1,048,575 would clear the quiet bit on the next edge.
  task automatic case_quiet_longest();
    start("quiet_longest");
    quiet_cycles = 20'hFFFFF;
    to_pausing();
    arrival = 1'b0;
    step(20'hFFFFF - 2);
    expect_state(PAUSING, "1,048,573 quiet cycles with MAINT_QUIET 1,048,575");
    wait_state(DRAINING, 4, "the end of 1,048,575 quiet cycles");
    for (int i = 0; i < 1000; i++) begin
      step();
      if (!seen[0]) begin
        fail($sformatf("quiet bit fell %0d edges into draining with no arrival", i));
        break;
      end
    end
    finish();
  endtask

  task automatic case_settle();
    start("settle_continuous");
    to_draining();
    set_idle(1'b1);
    step(SETTLE - 1);
    expect_state(DRAINING, "255 idle cycles");
    step();
    within_two(EMPTY, "the 256th idle cycle");
    step(100);
    expect_state(EMPTY, "the path still idle");
    finish();

    // The boundary runs are ended by one busy cycle of each input in turn.
    start("settle_boundary_255");
    to_draining();
    for (int i = 0; i < 3; i++) begin
      set_idle(1'b1);
      step(SETTLE - 1);
      path_idle   = i != 0;
      links_idle  = i != 1;
      store_empty = i != 2;
      for (int k = 0; k < 4; k++) begin
        step();
        if (state != DRAINING) fail($sformatf("%s %0d edges after a run of 255 idle cycles", name_of(state), k + 1));
      end
      set_idle(1'b0);
      step(4);
    end
    finish();

    start("settle_boundary_256");
    to_draining();
    for (int i = 0; i < 3; i++) begin
      logic entered = 1'b0;
      set_idle(1'b1);
      step(SETTLE);
      entered     = state == EMPTY;
      path_idle   = i != 0;
      links_idle  = i != 1;
      store_empty = i != 2;
      step();
      entered |= state == EMPTY;
      step();
      entered |= state == EMPTY;
      if (!entered) fail("no empty state within two edges of a run of 256 idle cycles");
      set_idle(1'b0);
      wait_state(DRAINING, 4, "after the break");
    end
    finish();

    // Runs of 254 idle cycles keep the restart apart from the boundary cases above.
    start("settle_restart");
    to_draining();
    for (int i = 0; i < 6; i++) begin
      set_idle(1'b1);
      step(SETTLE - 2);
      path_idle   = i % 3 != 0;
      links_idle  = i % 3 != 1;
      store_empty = i % 3 != 2;
      step();
    end
    for (int i = 0; i < 200; i++) begin
      set_idle(i % 2 == 0);
      step();
    end
    expect_state(DRAINING, "idle runs of 254 cycles and shorter");
    set_idle(1'b1);
    step(SETTLE);
    within_two(EMPTY, "a full run of idle cycles");
    finish();
  endtask

  task automatic case_empty_return();
    start("empty_to_draining");
    to_empty();
    for (int i = 0; i < 3; i++) begin
      logic left = 1'b0;
      path_idle   = i != 0;
      links_idle  = i != 1;
      store_empty = i != 2;
      step();
      left = state == DRAINING;
      set_idle(1'b1);
      step();
      left |= state == DRAINING;
      if (!left) fail($sformatf("still %s two edges after one busy cycle of input %0d", name_of(state), i));
      wait_state(EMPTY, SETTLE + 2, "the return to empty");
    end

    // arrivals alone form no event
    for (int i = 0; i < 40; i++) begin
      arrival = i % 3 == 0;
      step();
      expect_state(EMPTY, "arrivals with the path idle");
    end
    finish();
  endtask

  task automatic case_withdraw();
    int move;
    start("withdraw_pausing");
    to_pausing();
    step(20);
    wanted = 1'b0;
    step();
    expect_state(SERVICE, "one edge after the withdrawal in pausing");
    step(20);
    if (pulses_case != 0) fail($sformatf("%0d rebuild pulse cycles", pulses_case));
    finish();

    start("withdraw_draining");
    to_draining();
    set_idle(1'b1);
    step(100);
    wanted = 1'b0;
    step();
    expect_state(SERVICE, "one edge after the withdrawal in draining");
    step(300);
    expect_state(SERVICE, "300 edges after");
    if (pulses_case != 0) fail($sformatf("%0d rebuild pulse cycles", pulses_case));
    finish();

    // A withdrawal sampled on the edge that would have entered empty returns to service, and one
    // sampled an edge later leaves through leaving.
    start("withdraw_at_empty");
    to_draining();
    set_idle(1'b1);
    move = 0;
    while (state != EMPTY && move < SETTLE + 4) begin
      step();
      move++;
    end
    expect_state(EMPTY, "the reference run");
    for (int late = 0; late < 2; late++) begin
      int first;
      restart();
      first = pulses_case;
      to_draining();
      set_idle(1'b1);
      step(move - 1 + late);
      wanted = 1'b0;
      step();
      expect_state(late ? LEAVING : SERVICE, $sformatf("withdrawal sampled %0d edges into the idle run", move + late));
      wait_state(SERVICE, 200, "the return to service");
      if (pulses_case - first != late)
        fail($sformatf("%0d rebuild pulse cycles for a withdrawal %0d edges into the idle run", pulses_case - first, move + late));
      step(4);
    end
    finish();
  endtask

  task automatic case_leaving();
    int lengths [3] = '{1, 40, 600};
    foreach (lengths[n]) begin
      int edges, fall;
      start($sformatf("leave_busy_%0d", lengths[n]));
      to_leaving(lengths[n]);
      fall = -1;
      for (edges = 0; edges < lengths[n] + 40 && state == LEAVING; edges++) begin
        if (!pause || !hold) fail("pause or hold low in leaving");
        step();
        if (fall < 0 && busy_left == 0 && edges > 0) fall = edges;
      end
      expect_state(SERVICE, "the end of leaving");
      if (fall >= 0 && edges > fall + 16)
        fail($sformatf("service %0d edges after rebuild_busy fell", edges - fall));
      if (pulses_case != 1) fail($sformatf("%0d rebuild pulse cycles", pulses_case));
      step(100);
      expect_state(SERVICE, "100 edges after leaving");
      if (pulses_case != 1) fail($sformatf("%0d rebuild pulse cycles after service", pulses_case));
      finish();
    end

    // back to draining after empty, then a withdrawal
    start("leave_from_draining");
    busy_length = 40;
    to_empty();
    path_idle = 1'b0;
    wait_state(DRAINING, 3, "the path busy in empty");
    step(5);
    wanted = 1'b0;
    step();
    expect_state(LEAVING, "one edge after the withdrawal in draining after empty");
    wait_state(SERVICE, 100, "the end of leaving");
    if (pulses_case != 1) fail($sformatf("%0d rebuild pulse cycles", pulses_case));
    finish();

    // the empty state of one request says nothing of the next
    start("second_request");
    to_leaving(40);
    wait_state(SERVICE, 100, "the end of leaving");
    to_draining();
    set_idle(1'b1);
    step(100);
    wanted = 1'b0;
    step();
    expect_state(SERVICE, "a withdrawal in draining of the next request");
    step(50);
    if (pulses_case != 1) fail($sformatf("%0d rebuild pulse cycles over both requests", pulses_case));
    finish();

    // a request written during leaving is taken once leaving ends
    start("request_in_leaving");
    to_leaving(100);
    step(3);
    wanted = 1'b1;
    wait_state(SERVICE, 140, "the end of leaving");
    step();
    expect_state(PAUSING, "one edge after service with the request high");
    finish();
  endtask

  task automatic case_outputs();
    logic [4:0] visited = '0;
    start("outputs_per_state");
    visited[state] = 1'b1;
    if (pause || hold) fail("pause or hold in service");
    to_pausing();
    visited[state] = 1'b1;
    if (!pause || hold) fail($sformatf("pause %b hold %b in pausing", pause, hold));
    arrival = 1'b0;
    wait_state(DRAINING, 910, "entering draining");
    visited[state] = 1'b1;
    if (!pause || !hold) fail($sformatf("pause %b hold %b in draining", pause, hold));
    set_idle(1'b1);
    wait_state(EMPTY, SETTLE + 4, "entering empty");
    visited[state] = 1'b1;
    if (!pause || !hold) fail($sformatf("pause %b hold %b in empty", pause, hold));
    wanted = 1'b0;
    step();
    visited[state] = 1'b1;
    if (!pause || !hold) fail($sformatf("pause %b hold %b in leaving", pause, hold));
    wait_state(SERVICE, 100, "the end of leaving");
    if (pause || hold) fail("pause or hold after leaving");
    if (visited != 5'b11111) fail($sformatf("states visited %b", visited));
    finish();
  endtask

  // Each input alone for eight edges, then all of them, with arrivals so that the quiet bit stays clear.
  task automatic case_seen();
    start("seen_bits");
    arrival = 1'b1;
    step(4);
    for (int i = 0; i < 5; i++) begin
      logic [3:0] expected = i < 3 ? 4'(2 << i) : (i == 3 ? 4'b1110 : 4'b0000);
      path_idle   = expected[1];
      links_idle  = expected[2];
      store_empty = expected[3];
      step(2);
      if (seen !== expected) fail($sformatf("seen %b with the inputs %b", seen, expected));
      step(6);
    end

    quiet_cycles = 20'd50;
    arrival = 1'b0;
    step(50);
    if (seen[0]) fail("quiet bit set on the 50th quiet cycle");
    step();
    if (!seen[0]) fail("quiet bit clear one edge after 50 quiet cycles");
    arrival = 1'b1;
    step(2);
    if (seen[0]) fail("quiet bit set after an arrival");
    finish();

    // the same in draining, where the state no longer depends on the quiet bit
    start("seen_bits_draining");
    to_draining();
    for (int i = 0; i < 100; i++) begin
      path_idle   = i % 3 == 0;
      links_idle  = i % 5 < 2;
      store_empty = i % 7 < 4;
      arrival     = i % 11 == 0;
      step();
    end
    finish();
  endtask

  task automatic case_reset();
    for (int target = 0; target < 5; target++) begin
      start($sformatf("reset_in_%s", name_of(3'(target))));
      busy_length = 600;
      case (3'(target))
        SERVICE:  begin set_idle(1'b1); step(300); end
        PAUSING:  to_pausing();
        DRAINING: begin to_draining(); set_idle(1'b1); step(100); end
        EMPTY:    to_empty();
        default:  begin to_leaving(600); step(10); end
      endcase
      expect_state(3'(target), "before the reset");
      rst    = 1'b1;
      wanted = 1'b0;
      step();
      expect_state(SERVICE, "one edge into the reset");
      if (pause || hold) fail("pause or hold in reset");
      rst = 1'b0;
      for (int i = 0; i < 700; i++) begin
        step();
        if (state != SERVICE) begin
          fail($sformatf("%s %0d edges after the reset", name_of(state), i + 1));
          break;
        end
      end
      if (pulses_case != (target == 4 ? 1 : 0)) fail($sformatf("%0d rebuild pulse cycles", pulses_case));
      to_draining();
      set_idle(1'b1);
      wait_state(EMPTY, SETTLE + 4, "empty after the reset");
      finish();
    end
  endtask

  task automatic case_request_after_reset();
    start("request_first_cycle");
    rst = 1'b1;
    step(3);
    rst    = 1'b0;
    wanted = 1'b1;
    step();
    expect_state(PAUSING, "a request in the first cycle after the reset");
    wait_state(DRAINING, 910, "draining after the reset");
    finish();

    start("request_through_reset");
    to_empty();
    rst = 1'b1;
    for (int i = 0; i < 3; i++) begin
      step();
      expect_state(SERVICE, "the request held through a reset");
    end
    rst = 1'b0;
    step();
    expect_state(PAUSING, "the first edge after the reset");
    if (pulses_case != 0) fail($sformatf("%0d rebuild pulse cycles", pulses_case));
    finish();
  endtask

  initial begin
    case_request();
    case_quiet_boundary();
    case_quiet_longest();
    case_settle();
    case_empty_return();
    case_withdraw();
    case_leaving();
    case_outputs();
    case_seen();
    case_reset();
    case_request_after_reset();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
