// Lemur-KDB top-level testbench

module kdb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegTilePoints = 12'h00C;
  localparam logic [11:0] RegTileTree = 12'h010;
  localparam logic [11:0] RegTileCycles = 12'h014;
  localparam logic [11:0] RegIrqStatus = 12'h018;
  localparam logic [11:0] RegIrqEnable = 12'h01C;
  localparam logic [31:0] IdValue = 32'h4B44_0001;

  // Limits
  localparam int MaxLines = 2048;
  localparam int HoldWindow = 2000;
  localparam int CycleLimit = 6000;
  localparam int TileTimeout = 40000;
  localparam int ReadyTimeout = 300;
  localparam int ErrorLimit = 20;
  localparam int DetailLimit = 4;

  // Sequences act this long after a rising edge, the ports change twice as long after it, and outputs are
  // sampled at the falling edge. The simulator lets a flop see a testbench assignment made at its own edge,
  // so nothing is driven there.
  localparam int SkewPs = 100;

  // A pclk edge this near a core edge may be taken on either side of it
  localparam real EdgeMarginNs = 0.04;

  typedef enum int {
    AtStart,
    AtLoad,
    AtBuild,
    AtDrain,
    AtFinish
  } tile_phase_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kdb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Port drivers
  // A class method's write to a module variable does not wake the design's combinational logic in the
  // simulator, so the sequences set these copies and a module process puts them on the ports.
  logic drive_rst_n = 1'b0;
  logic drive_presetn = 1'b0;
  logic drive_tvalid = 1'b0;
  logic [255:0] drive_tdata = '0;
  logic [31:0] drive_tkeep = '0;
  logic drive_tlast = 1'b0;
  logic [11:0] drive_paddr = '0;
  logic drive_psel = 1'b0;
  logic drive_penable = 1'b0;
  logic drive_pwrite = 1'b0;
  logic [31:0] drive_pwdata = '0;

  always @(posedge clk) begin : core_ports
    #(2 * SkewPs * 1ps);
    rst_n = drive_rst_n;
    s_axis_tvalid = drive_tvalid;
    s_axis_tdata = drive_tdata;
    s_axis_tkeep = drive_tkeep;
    s_axis_tlast = drive_tlast;
  end

  always @(posedge pclk) begin : apb_ports
    #(2 * SkewPs * 1ps);
    presetn = drive_presetn;
    apb_paddr = drive_paddr;
    apb_psel = drive_psel;
    apb_penable = drive_penable;
    apb_pwrite = drive_pwrite;
    apb_pwdata = drive_pwdata;
  end

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.937;
  real pclk_period_ns = 5.0;
  int watchdog_us = 2000;
  bit clocks_ready = 1'b0;

  // Errors and progress
  int error_count = 0;
  bit finished = 1'b0;

  // Print the verdict and stop
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "testbench errors");
    end
  endfunction

  // Count an error, printing it unless quiet, and stop at the limit
  function automatic void count_error(string message, bit quiet);
    error_count++;
    if (!quiet)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == ErrorLimit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  function automatic void report_error(string message);
    count_error(message, 1'b0);
  endfunction

  // Choose between two strings without padding the shorter one
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(string message);
    $display("%11.3f ns  %s", $realtime, message);
  endfunction

  // Random numbers
  // The bench keeps its own generator so that a run repeats exactly from its seed.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Clocks
  initial begin : core_clock
    int high_ps;
    int low_ps;
    wait (clocks_ready);
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    int high_ps;
    int low_ps;
    int phase_ps;
    wait (clocks_ready);
    high_ps = int'(pclk_period_ns * 1000.0) / 2;
    low_ps = int'(pclk_period_ns * 1000.0) - high_ps;
    phase_ps = random_below(high_ps);
    #(phase_ps * 1ps);
    forever begin
      #(low_ps * 1ps) pclk = 1'b1;
      #(high_ps * 1ps) pclk = 1'b0;
    end
  end

  task automatic core_step();
    @(posedge clk);
    #(SkewPs * 1ps);
  endtask

  task automatic apb_step();
    @(posedge pclk);
    #(SkewPs * 1ps);
  endtask

  // Test cases
  class Tile;
    string name;
    logic [291:0] input_beats[$];
    logic [291:0] output_beats[$];
    int points;
    int nodes;
    int leaves;
    int depth;
    int overlong;
  endclass

  Tile loaded_cases[string];
  logic [291:0] file_lines[MaxLines + 2];
  logic [31:0] meta_lines[8];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int lanes_kept(logic [31:0] keep);
    int lanes;
    lanes = 0;
    while (lanes < 4 && keep[8 * lanes])
      lanes++;
    return lanes;
  endfunction

  function automatic bit read_beats(Tile tile, string path, bit is_output);
    int count;
    if (!file_exists(path)) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end
    foreach (file_lines[i])
      file_lines[i] = '1;
    $readmemh(path, file_lines);

    // Check the count line
    if (file_lines[0] == 0 || file_lines[0] > 292'(MaxLines)) begin
      report_error($sformatf("%s: bad beat count on line 1", path));
      return 1'b0;
    end
    count = int'(file_lines[0]);

    // Check and keep each beat
    for (int i = 1; i <= count; i++) begin
      logic [291:0] word;
      bit last;
      word = file_lines[i];
      if (is_output ? word[291] : (word[291:289] != 3'b000)) begin
        report_error($sformatf("%s: beat %0d is missing or malformed", path, i - 1));
        return 1'b0;
      end
      last = is_output ? word[290] : word[288];
      if (last != (i == count)) begin
        report_error($sformatf("%s: tlast on beat %0d does not match the count", path, i - 1));
        return 1'b0;
      end
      if (is_output)
        tile.output_beats.push_back(word);
      else
        tile.input_beats.push_back(word);
    end
    if (file_lines[count + 1] !== '1) begin
      report_error($sformatf("%s: more beats than line 1 gives", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit read_meta(Tile tile, string path);
    if (!file_exists(path)) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end
    foreach (meta_lines[i])
      meta_lines[i] = '1;
    $readmemh(path, meta_lines);
    for (int i = 0; i < 5; i++) begin
      if (meta_lines[i] === '1) begin
        report_error($sformatf("%s: line %0d is missing", path, i + 1));
        return 1'b0;
      end
    end
    if (meta_lines[5] !== '1) begin
      report_error($sformatf("%s: more than five lines", path));
      return 1'b0;
    end
    tile.points = int'(meta_lines[0]);
    tile.nodes = int'(meta_lines[1]);
    tile.leaves = int'(meta_lines[2]);
    tile.depth = int'(meta_lines[3]);
    tile.overlong = int'(meta_lines[4]);
    if (tile.points > 2048 || tile.nodes < 1 || tile.nodes > 255 || tile.leaves < 1 || tile.leaves > 128
        || tile.depth > 7 || tile.overlong > 1) begin
      report_error($sformatf("%s: values out of range", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Cross-check the three files of a case against each other
  function automatic bit case_consistent(Tile tile);
    int sent;
    int point_beats;
    logic [291:0] last_beat;
    last_beat = tile.input_beats[tile.input_beats.size() - 1];
    sent = 4 * (tile.input_beats.size() - 1) + lanes_kept(last_beat[287:256]);
    if (tile.points != (sent > 2048 ? 2048 : sent) || tile.overlong != (sent > 2048 ? 1 : 0)) begin
      report_error($sformatf("case %s: meta gives %0d points, input carries %0d", tile.name, tile.points, sent));
      return 1'b0;
    end
    point_beats = (tile.points + 3) / 4;
    if (tile.output_beats.size() != tile.nodes + point_beats) begin
      report_error($sformatf("case %s: %0d result beats for %0d nodes and %0d points", tile.name,
                             tile.output_beats.size(), tile.nodes, tile.points));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic Tile get_case(string name);
    Tile tile;
    string stem;
    if (loaded_cases.exists(name))
      return loaded_cases[name];
    tile = new();
    tile.name = name;
    stem = {case_dir, "/", name};
    if (!read_beats(tile, {stem, ".in.hex"}, 1'b0))
      return null;
    if (!read_beats(tile, {stem, ".out.hex"}, 1'b1))
      return null;
    if (!read_meta(tile, {stem, ".meta.hex"}))
      return null;
    if (!case_consistent(tile))
      return null;
    loaded_cases[name] = tile;
    return tile;
  endfunction

  // Tiles in flight
  class Flight;
    Tile tile;
    int serial;
    longint start_cycle;
    int cycles;
    int beats_in;
    int beats_out;
    bit loaded;
    int mismatches;
  endclass

  Tile tiles_by_serial[int];
  Flight active_flight = null;
  Flight done_flights[$];
  longint core_cycle = 0;

  // The simulator miscompiles a null test of a class handle inside a longer condition, so it goes through here.
  function automatic bit flight_open();
    return active_flight != null;
  endfunction

  // Input driver state
  bit quiet_flights = 1'b0;
  int drive_serial = 0;
  int drive_beat = 0;
  int next_serial = 1;
  int bubble_percent = 0;
  bit scramble_unread = 1'b0;

  // Result sink state
  int sink_ready_percent = 100;
  int sink_stall = 0;
  bit sink_by_test = 1'b0;

  // Reset tracking, edges counted with the pin low and after it rises
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_was_reset = 1'b0;
  bit core_started = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_was_reset = 1'b0;
  bit irq_seen_high = 1'b0;

  // Result beat check
  function automatic void check_result_beat(Flight flight);
    logic [291:0] expected;
    logic [255:0] mask;
    bit same;
    int index;
    index = flight.beats_out;
    if (index >= flight.tile.output_beats.size()) begin
      report_error($sformatf("tile %s: result beat %0d is past the expected %0d beats", flight.tile.name, index,
                             flight.tile.output_beats.size()));
      return;
    end
    expected = flight.tile.output_beats[index];
    for (int i = 0; i < 32; i++)
      mask[8 * i +: 8] = expected[256 + i] ? 8'hFF : 8'h00;
    same = m_axis_tkeep == expected[287:256] && m_axis_tuser == expected[289:288] && m_axis_tlast == expected[290]
        && (m_axis_tdata & mask) == (expected[255:0] & mask);
    if (same)
      return;
    flight.mismatches++;
    count_error($sformatf("tile %s, result beat %0d of %0d (%s):\n  expected tuser %0d tlast %0d tkeep %h tdata %h\n  actual   tuser %0d tlast %0d tkeep %h tdata %h",
                           flight.tile.name, index, flight.tile.output_beats.size(),
                           index < flight.tile.nodes ? $sformatf("node %0d", index) : $sformatf("point beat %0d", index - flight.tile.nodes),
                           expected[289:288], expected[290], expected[287:256], expected[255:0] & mask,
                           m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata & mask),
                flight.mismatches > DetailLimit);
  endfunction

  // Stream monitor
  // Each falling edge sees the values that the next rising edge will take.
  bit output_stalled = 1'b0;
  logic [290:0] stalled_payload = '0;

  always @(negedge clk) begin : stream_monitor
    bit guard;
    logic [290:0] payload;

    // Judge nothing before the first reset has acted, since the design starts in an unknown state
    guard = (!rst_n && core_low_edges >= 2) || (rst_n && core_was_reset && core_high_edges < 2) || !core_started;
    payload = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};

    // Check the ports closed in reset
    if (guard && core_started) begin
      if (s_axis_tready)
        report_error($sformatf("s_axis_tready high while the core is in reset (%0d edges after the pin %s)",
                               rst_n ? core_high_edges + 1 : core_low_edges + 1, rst_n ? "rose" : "fell"));
      if (m_axis_tvalid)
        report_error($sformatf("m_axis_tvalid high while the core is in reset (%0d edges after the pin %s)",
                               rst_n ? core_high_edges + 1 : core_low_edges + 1, rst_n ? "rose" : "fell"));
      if (active_flight != null) begin
        note($sformatf("tile %s dropped by the core reset after %0d input and %0d result beats",
                       active_flight.tile.name, active_flight.beats_in, active_flight.beats_out));
        active_flight = null;
      end
    end

    // Check the input closed while a tile is in flight
    if (!guard && active_flight != null && active_flight.loaded && s_axis_tready)
      report_error($sformatf("s_axis_tready high between the last input beat and the last result beat of tile %s",
                             active_flight.tile.name));

    // Follow the input beats
    if (!guard && s_axis_tvalid && s_axis_tready) begin
      if (drive_beat == 0) begin
        if (active_flight != null)
          report_error($sformatf("a new tile started while tile %s is in flight", active_flight.tile.name));
        active_flight = new();
        active_flight.tile = tiles_by_serial[drive_serial];
        active_flight.serial = drive_serial;
        active_flight.start_cycle = core_cycle;
        if (!quiet_flights)
          note($sformatf("tile %s: first input beat accepted", active_flight.tile.name));
      end
      else if (!flight_open() || active_flight.serial != drive_serial || active_flight.beats_in != drive_beat) begin
        report_error($sformatf("input beat %0d accepted out of its tile", drive_beat));
      end
      if (active_flight != null) begin
        active_flight.beats_in++;
        if (s_axis_tlast)
          active_flight.loaded = 1'b1;
      end
    end

    // Check the result stream rules
    if (!guard && rst_n && output_stalled) begin
      if (!m_axis_tvalid)
        report_error("m_axis_tvalid fell before its beat was accepted");
      else if (payload != stalled_payload)
        report_error("m_axis payload changed while tvalid was high and tready low");
    end
    if (!guard && m_axis_tvalid && !flight_open())
      report_error("m_axis_tvalid high with no tile in flight");

    // Check the result beats
    if (!guard && m_axis_tvalid && m_axis_tready && active_flight != null) begin
      if (!active_flight.loaded)
        report_error($sformatf("tile %s: result beat before the last input beat", active_flight.tile.name));
      check_result_beat(active_flight);
      active_flight.beats_out++;
      if (active_flight.beats_out == active_flight.tile.output_beats.size()) begin
        active_flight.cycles = int'(core_cycle - active_flight.start_cycle + 1);
        if (!quiet_flights)
          note($sformatf("tile %s done: %0d result beats, %0d cycles", active_flight.tile.name,
                         active_flight.beats_out, active_flight.cycles));
        done_flights.push_back(active_flight);
        active_flight = null;
      end
    end
    output_stalled = !guard && m_axis_tvalid && !m_axis_tready;
    stalled_payload = payload;

    // Count the reset edges
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 2) begin
        core_was_reset = 1'b1;
        core_started = 1'b1;
      end
    end
    else begin
      core_low_edges = 0;
      if (core_was_reset) begin
        core_high_edges++;
        if (core_high_edges >= 2)
          core_was_reset = 1'b0;
      end
    end
    core_cycle++;
  end

  // APB reset monitor
  always @(negedge pclk) begin : apb_monitor
    bit guard;
    guard = (!presetn && apb_low_edges >= 2) || (presetn && apb_was_reset && apb_high_edges < 2);
    if (guard && apb_pready)
      report_error($sformatf("apb_pready high while the APB side is in reset (%0d edges after the pin %s)",
                             presetn ? apb_high_edges + 1 : apb_low_edges + 1, presetn ? "rose" : "fell"));

    // The interrupt is a registered level, so it clears one edge later than the ready
    if (apb_irq && ((!presetn && apb_low_edges >= 3) || (presetn && apb_was_reset && apb_high_edges < 2)))
      report_error("apb_irq high while the APB side is in reset");
    if (apb_irq)
      irq_seen_high = 1'b1;

    // Count the reset edges
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges >= 2)
        apb_was_reset = 1'b1;
    end
    else begin
      apb_low_edges = 0;
      if (apb_was_reset) begin
        apb_high_edges++;
        if (apb_high_edges >= 2)
          apb_was_reset = 1'b0;
      end
    end
  end

  // Times of the recent pclk rising edges, in ns
  real pclk_rises[$];

  always @(posedge pclk) begin : pclk_edges
    pclk_rises.push_back($realtime);
    if (pclk_rises.size() > 16)
      void'(pclk_rises.pop_front());
  end

  // Result sink, which leaves tready to a test that drives it
  initial begin : result_sink
    wait (clocks_ready);
    forever begin
      core_step();
      if (sink_by_test)
        continue;
      if (sink_ready_percent >= 100) begin
        m_axis_tready = 1'b1;
      end
      else if (sink_stall > 0) begin
        sink_stall--;
        m_axis_tready = 1'b0;
      end
      else if (random_percent(2)) begin
        sink_stall = random_below(40);
        m_axis_tready = 1'b0;
      end
      else begin
        m_axis_tready = random_percent(sink_ready_percent);
      end
    end
  end

  // Test sequences
  // They are methods of one class because the simulator copies a module task into every caller,
  // which made the bench take minutes to compile.
  class Bench;

    // Input driver
    task automatic present_beat(Tile tile, int serial, int beat);
      logic [291:0] word;
      logic [255:0] data;
      logic [31:0] keep;
      logic [31:0] noise;
      int lanes;
      word = tile.input_beats[beat];
      data = word[255:0];
      keep = word[287:256];

      // Fill the bits that the design must not read
      if (scramble_unread) begin
        noise = random_word();
        if (!word[288]) begin
          keep = noise;
        end
        else begin
          lanes = lanes_kept(keep);
          for (int j = 0; j < 4; j++) begin
            if (j < lanes)
              noise[8 * j] = 1'b1;
            else if (j == lanes)
              noise[8 * j] = 1'b0;
            if (j >= lanes)
              data[64 * j +: 64] = {random_word(), random_word()};
          end
          keep = noise;
        end
      end

      drive_tvalid = 1'b1;
      drive_tdata = data;
      drive_tkeep = keep;
      drive_tlast = word[288];
      drive_serial = serial;
      drive_beat = beat;
    endtask

    // Drive one tile from a drive point, keeping tvalid up from each beat until it is taken
    task automatic drive_tile(input Tile tile, output bit aborted);
      int serial;
      int beat;
      bit presenting;
      bit accepted;
      serial = next_serial++;
      tiles_by_serial[serial] = tile;
      beat = 0;
      presenting = 1'b0;
      aborted = 1'b0;
      while (beat < tile.input_beats.size()) begin
        if (!presenting) begin
          if (bubble_percent > 0 && random_percent(bubble_percent)) begin
            drive_tvalid = 1'b0;
            if (scramble_unread) begin
              drive_tdata = {8{random_word()}};
              drive_tlast = 1'(random_word() >> 31);
            end
          end
          else begin
            present_beat(tile, serial, beat);
            presenting = 1'b1;
          end
        end
        @(negedge clk);
        accepted = presenting && s_axis_tready;
        core_step();
        if (!rst_n) begin
          aborted = 1'b1;
          drive_tvalid = 1'b0;
          return;
        end
        if (accepted) begin
          beat++;
          presenting = 1'b0;
        end
      end
      drive_tvalid = 1'b0;
    endtask

    task automatic send_tile(input Tile tile, output bit aborted);
      core_step();
      drive_tile(tile, aborted);
    endtask

    task automatic wait_flight(output Flight flight, input int limit);
      int waited;
      waited = 0;
      flight = null;
      while (done_flights.size() == 0) begin
        core_step();
        waited++;
        if (waited > limit) begin
          report_error($sformatf("no tile finished within %0d cycles", limit));
          return;
        end
      end
      flight = done_flights.pop_front();
    endtask

    task automatic wait_input_ready(input int limit, output int waited);
      waited = 0;
      @(negedge clk);
      while (!s_axis_tready) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          report_error($sformatf("s_axis_tready did not rise within %0d cycles", limit));
          break;
        end
      end
      core_step();
    endtask

    task automatic expect_input_closed(input int cycles, input string reason);
      repeat (cycles) begin
        @(negedge clk);
        if (s_axis_tready) begin
          report_error($sformatf("s_axis_tready high %s", reason));
          break;
        end
      end
      core_step();
    endtask

    function automatic bit tile_point_reached(tile_phase_t phase, int count);
      case (phase)
        AtStart: return active_flight != null;
        AtLoad: return active_flight != null && active_flight.beats_in >= count;
        AtBuild: return active_flight != null && active_flight.loaded;
        AtDrain: return active_flight != null && active_flight.beats_out >= count;
        default: return done_flights.size() > 0;
      endcase
    endfunction

    task automatic wait_tile_point(input tile_phase_t phase, input int count);
      int waited;
      waited = 0;
      while (!tile_point_reached(phase, count)) begin
        core_step();
        waited++;
        if (waited > TileTimeout) begin
          report_error($sformatf("the tile never reached point %s", phase.name()));
          return;
        end
      end
    endtask

    // APB master
    bit apb_locked = 1'b0;

    // Run one transfer, from the current drive point when immediate, else from the next one
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                input bit immediate, output logic [31:0] read_data, output bit slave_error,
                                output bit completed);
      int waits;
      read_data = '0;
      slave_error = 1'b0;
      completed = 1'b0;
      while (apb_locked)
        apb_step();
      apb_locked = 1'b1;
      if (!immediate)
        apb_step();

      // Setup phase
      drive_psel = 1'b1;
      drive_penable = 1'b0;
      drive_paddr = address;
      drive_pwrite = write;
      drive_pwdata = write ? write_data : random_word();
      apb_step();

      // Access phase, abandoned when the reset pin falls
      if (presetn) begin
        drive_penable = 1'b1;
        waits = 0;
        @(negedge pclk);
        while (presetn && !apb_pready && waits < 8) begin
          waits++;
          @(negedge pclk);
        end
        if (waits > 0 && presetn)
          report_error($sformatf("APB access to 0x%03h took %0d wait states outside reset", address, waits));
        if (presetn && apb_pready) begin
          read_data = apb_prdata;
          slave_error = apb_pslverr;
          completed = 1'b1;
        end
        apb_step();
      end
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      apb_locked = 1'b0;
    endtask

    function automatic logic [31:0] reserved_mask(logic [11:0] address);
      case (address)
        RegId: return 32'h0000_0000;
        RegCtrl: return ~32'h0000_0001;
        RegStatus: return ~32'h0000_FF03;
        RegTilePoints: return ~32'h0000_0FFF;
        RegTileTree: return ~32'h0007_FFFF;
        RegTileCycles: return ~32'h0000_FFFF;
        default: return ~32'h0000_0003;
      endcase
    endfunction

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
      bit slave_error;
      bit completed;
      apb_transfer(1'b0, address, '0, 1'b0, value, slave_error, completed);
      if (!completed)
        report_error($sformatf("read of 0x%03h did not complete", address));
      if (slave_error)
        report_error($sformatf("read of 0x%03h gave pslverr", address));
      if ((value & reserved_mask(address)) != 0)
        report_error($sformatf("read of 0x%03h gave 0x%08h with reserved bits set", address, value));
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit slave_error;
      bit completed;
      apb_transfer(1'b1, address, value, 1'b0, unused, slave_error, completed);
      if (!completed)
        report_error($sformatf("write of 0x%03h did not complete", address));
      if (slave_error)
        report_error($sformatf("write of 0x%03h gave pslverr", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read_register(address, value);
      if (value != expected)
        report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    // Check the interrupt one pclk cycle after a register write
    task automatic expect_irq(input bit expected, input string what);
      apb_step();
      @(negedge pclk);
      if (apb_irq != expected)
        report_error($sformatf("%s: apb_irq is %0d, expected %0d", what, apb_irq, expected));
      apb_step();
    endtask

    // Status mirror
    int tile_count = 0;
    logic [31:0] last_points = '0;
    logic [31:0] last_tree = '0;
    logic [31:0] last_cycles = '0;

    function automatic void clear_status_mirror();
      tile_count = 0;
      last_points = '0;
      last_tree = '0;
      last_cycles = '0;
    endfunction

    function automatic logic [31:0] tree_word(Tile tile);
      return {13'd0, tile.depth[2:0], tile.leaves[7:0], tile.nodes[7:0]};
    endfunction

    task automatic check_registers_reset(input string what);
      expect_register(RegId, IdValue, what);
      expect_register(RegCtrl, 0, what);
      expect_register(RegStatus, 0, what);
      expect_register(RegTilePoints, 0, what);
      expect_register(RegTileTree, 0, what);
      expect_register(RegTileCycles, 0, what);
      expect_register(RegIrqStatus, 0, what);
      expect_register(RegIrqEnable, 0, what);
      if (apb_irq)
        report_error($sformatf("%s: apb_irq high", what));
    endtask

    // Wait for the finish push of a tile and check its figures
    task automatic check_tile_status(input Flight flight, input bit expect_idle, input bit check_irq);
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] cycles;
      int target;
      int polls;
      Tile tile;
      tile = flight.tile;
      target = (tile_count + 1) % 256;
      polls = 0;
      status = '0;
      do begin
        read_register(RegStatus, status);
        polls++;
      end while (status[15:8] != target[7:0] && polls < 60);
      if (status[15:8] != target[7:0]) begin
        report_error($sformatf("tile %s: STATUS.TILES stays at %0d, expected %0d", tile.name, status[15:8], target));
        return;
      end
      tile_count = target;

      // Tile figures
      if (status[1] != tile.overlong[0])
        report_error($sformatf("tile %s: STATUS.OVERLONG is %0d, expected %0d", tile.name, status[1], tile.overlong));
      if (expect_idle && status[0])
        report_error($sformatf("tile %s: STATUS.BUSY still set with the finish push", tile.name));
      cycles = flight.cycles > 65535 ? 65535 : flight.cycles;
      expect_register(RegTilePoints, tile.points, {"TILE_POINTS after ", tile.name});
      expect_register(RegTileTree, tree_word(tile), {"TILE_TREE after ", tile.name});
      expect_register(RegTileCycles, cycles, {"TILE_CYCLES after ", tile.name});

      // Interrupt status
      if (check_irq) begin
        read_register(RegIrqStatus, value);
        if (!value[0])
          report_error($sformatf("tile %s: IRQ_STATUS.DONE not set", tile.name));
        if (tile.overlong != 0 && !value[1])
          report_error($sformatf("tile %s: IRQ_STATUS.OVERLONG not set", tile.name));
      end
      last_points = tile.points;
      last_tree = tree_word(tile);
      last_cycles = cycles;
      note($sformatf("tile %s status: %0d points, %0d nodes, %0d leaves, depth %0d, TILE_CYCLES %0d", tile.name,
                     tile.points, tile.nodes, tile.leaves, tile.depth, cycles));
    endtask

    // Send a tile, wait for its result and check its status
    task automatic run_tile(input Tile tile, input bit check_irq, output Flight flight);
      bit aborted;
      done_flights.delete();
      send_tile(tile, aborted);
      wait_flight(flight, TileTimeout);
      if (flight != null)
        check_tile_status(flight, 1'b1, check_irq);
    endtask

    // Resets
    // Pulse a reset pin from the next drive point for the given number of rising edges
    task automatic pulse_core_reset(input int cycles);
      core_step();
      drive_rst_n = 1'b0;
      repeat (cycles) core_step();
      drive_rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(input int cycles);
      apb_step();
      drive_presetn = 1'b0;
      repeat (cycles) apb_step();
      drive_presetn = 1'b1;
    endtask

    task automatic power_up();
      drive_rst_n = 1'b0;
      drive_presetn = 1'b0;
      repeat (8) apb_step();
      drive_presetn = 1'b1;
      core_step();
      drive_rst_n = 1'b1;
      repeat (4) apb_step();
      clear_status_mirror();
      note("power-up reset done");
    endtask

    // Assert both resets within a few ns of each other, each for its minimum length
    task automatic both_resets();
      fork
        pulse_core_reset(8);
        pulse_apb_reset(4);
      join
      repeat (3) apb_step();
      repeat (3) core_step();
      clear_status_mirror();
      done_flights.delete();
    endtask

    task automatic enable_block();
      int waited;
      write_register(RegCtrl, 32'h1);
      wait_input_ready(ReadyTimeout, waited);
    endtask

    // Finish a tile built with ENABLE cleared, hold back the tile offered behind it, then set ENABLE
    task automatic expect_tile_held(input Tile next, input string reason);
      Flight flight;
      Tile first;
      wait_flight(flight, TileTimeout);
      if (flight == null)
        return;
      first = flight.tile;

      // Watch the input from the last result beat while the finish push is read
      fork
        expect_input_closed(HoldWindow, $sformatf("within %0d cycles of the last result beat of %s %s", HoldWindow,
                                                  first.name, reason));
        begin
          check_tile_status(flight, 1'b1, 1'b1);
          write_register(RegIrqStatus, 32'h3);
        end
      join
      if (flight_open() || done_flights.size() > 0)
        report_error($sformatf("tile %s taken %s", next.name, reason));
      expect_register(RegCtrl, 32'h0, {"CTRL with ", next.name, " held"});
      expect_register(RegStatus, {16'd0, 8'(tile_count), 6'd0, first.overlong[0], 1'b0},
                      {"STATUS with ", next.name, " held"});
      expect_register(RegIrqStatus, 32'h0, {"IRQ_STATUS with ", next.name, " held"});
      note($sformatf("%0d cycles after tile %s, setting ENABLE again for tile %s", HoldWindow, first.name, next.name));

      // The held tile goes in once ENABLE is set again
      write_register(RegCtrl, 32'h1);
      wait_flight(flight, TileTimeout);
      if (flight != null)
        check_tile_status(flight, 1'b1, 1'b1);
    endtask

    // Load a list of cases, failing the run on the first that cannot be read
    task automatic load_cases(input string names[$], output Tile tiles[$]);
      Tile tile;
      tiles.delete();
      foreach (names[i]) begin
        tile = get_case(names[i]);
        if (tile == null) begin
          report_error($sformatf("case %s cannot be used", names[i]));
          finish_run();
        end
        tiles.push_back(tile);
      end
    endtask

    // Workload: back-to-back full tiles at full input rate
    task automatic test_workload();
      Tile tiles[$];
      Flight flight;
      int worst;
      load_cases('{"work_0", "work_1", "work_2", "work_3"}, tiles);
      power_up();
      enable_block();
      sink_ready_percent = 100;
      bubble_percent = 0;
      fork
        begin
          bit aborted;
          core_step();
          foreach (tiles[i])
            drive_tile(tiles[i], aborted);
        end
      join_none
      worst = 0;
      foreach (tiles[i]) begin
        wait_flight(flight, TileTimeout);
        if (flight == null)
          break;
        check_tile_status(flight, 1'b0, 1'b1);
        write_register(RegIrqStatus, 32'h3);
        if (flight.cycles > worst)
          worst = flight.cycles;
      end
      $display("FIGURE tile_cycles %0d", worst);
      if (worst > CycleLimit)
        report_error($sformatf("worst tile takes %0d cycles, above the limit of %0d", worst, CycleLimit));
    endtask

    // Sizes: small and odd tiles, a full tile and an overlong one
    task automatic test_sizes();
      Tile tiles[$];
      Flight flight;
      logic [31:0] value;
      load_cases('{"size_0", "size_1", "size_2", "size_7", "size_8", "size_9", "size_16", "size_17", "size_100",
                   "size_2048", "overlong", "overlong_1"}, tiles);
      power_up();
      write_register(RegIrqEnable, 32'h3);
      enable_block();
      foreach (tiles[i]) begin
        write_register(RegIrqStatus, 32'h3);
        expect_irq(1'b0, "after clearing IRQ_STATUS");
        run_tile(tiles[i], 1'b1, flight);
        if (flight == null)
          continue;

        // Interrupt of this tile
        read_register(RegIrqStatus, value);
        if (value != {30'd0, tiles[i].overlong[0], 1'b1})
          report_error($sformatf("tile %s: IRQ_STATUS reads 0x%08h", tiles[i].name, value));
        if (!apb_irq)
          report_error($sformatf("tile %s: apb_irq low with DONE enabled and set", tiles[i].name));
      end

      // Clear OVERLONG alone, then DONE
      write_register(RegIrqStatus, 32'h2);
      expect_register(RegIrqStatus, 32'h1, "IRQ_STATUS after clearing OVERLONG");
      write_register(RegIrqStatus, 32'h1);
      expect_irq(1'b0, "after clearing DONE");
      expect_register(RegStatus, {16'd0, 8'(tile_count), 6'd0, 2'b10}, "STATUS after the overlong tile");

      // Wrap STATUS.TILES with empty tiles sent back to back
      note("260 empty tiles back to back");
      quiet_flights = 1'b1;
      done_flights.delete();
      fork
        begin
          bit aborted;
          core_step();
          repeat (260)
            drive_tile(tiles[0], aborted);
        end
      join_none
      for (int i = 0; i < 260; i++) begin
        wait_flight(flight, TileTimeout);
        if (flight == null)
          return;
      end
      quiet_flights = 1'b0;
      note("260 empty tiles done");
      tile_count = (tile_count + 259) % 256;
      check_tile_status(flight, 1'b1, 1'b1);
    endtask

    // Directed: pivot, partition and boundary cases
    task automatic test_directed();
      Tile tiles[$];
      Flight flight;
      load_cases('{"wall", "equal", "alternate", "boundary_0", "boundary_1", "boundary_2", "boundary_3",
                   "boundary_4", "boundary_5", "boundary_6", "boundary_7", "duplicates", "clustered", "small_mix",
                   "axis_tie", "equal_right", "full_empty_last", "full_tree", "sorted", "wall_top", "top_bin"}, tiles);
      power_up();
      enable_block();
      foreach (tiles[i])
        run_tile(tiles[i], 1'b1, flight);
    endtask

    // Background APB reads that check reserved bits and the identifier
    bit traffic_stop = 1'b0;

    // Reads here may be cut by an APB reset, so only completed ones are checked.
    task automatic apb_reader();
      logic [31:0] value;
      logic [11:0] address;
      bit slave_error;
      bit completed;
      while (!traffic_stop) begin
        repeat (1 + random_below(12)) apb_step();
        if (traffic_stop)
          break;
        address = 12'(4 * random_below(8));
        apb_transfer(1'b0, address, '0, 1'b0, value, slave_error, completed);
        if (!completed)
          continue;
        if (slave_error || (value & reserved_mask(address)) != 0)
          report_error($sformatf("read of 0x%03h gave pslverr %0d and 0x%08h", address, slave_error, value));
        if (address == RegId && value != IdValue)
          report_error($sformatf("ID reads 0x%08h", value));
      end
    endtask

    // Random backpressure and bubbles over a mix of cases
    task automatic test_random();
      string pool[$];
      string names[$];
      Tile tiles[$];
      Flight flight;
      pool = '{"wall", "equal", "alternate", "boundary_0", "boundary_3", "boundary_5", "boundary_7", "duplicates",
               "clustered", "size_2048", "work_1", "work_2"};
      names = '{"size_0", "size_9", "small_mix", "overlong", "size_17"};
      for (int i = 0; i < 5; i++) begin
        int pick;
        pick = random_below(pool.size());
        names.push_back(pool[pick]);
        pool.delete(pick);
      end
      for (int i = names.size() - 1; i > 0; i--) begin
        int other;
        string name;
        other = random_below(i + 1);
        name = names[i];
        names[i] = names[other];
        names[other] = name;
      end
      load_cases(names, tiles);
      power_up();
      enable_block();
      bubble_percent = 20 + random_below(30);
      scramble_unread = 1'b1;
      traffic_stop = 1'b0;
      fork
        apb_reader();
      join_none
      foreach (tiles[i]) begin
        sink_ready_percent = 30 + random_below(65);
        note($sformatf("tile %s with %0d%% input bubbles and %0d%% sink ready", tiles[i].name, bubble_percent,
                       sink_ready_percent));
        repeat (random_below(20)) core_step();
        run_tile(tiles[i], 1'b1, flight);
      end
      traffic_stop = 1'b1;
      sink_ready_percent = 100;
    endtask

    // APB: registers, errors, interrupt and traffic during a build
    task automatic test_apb();
      Tile tiles[$];
      Flight flight;
      logic [31:0] value;
      bit slave_error;
      bit completed;
      bit drained;
      int accesses;
      logic [11:0] unmapped[$];
      load_cases('{"size_100", "overlong", "work_1", "size_1"}, tiles);
      power_up();

      // Reset values
      check_registers_reset("after power-up");

      // Unmapped addresses
      unmapped = '{12'h020, 12'h024, 12'h02C, 12'h104, 12'h204, 12'h404, 12'h804, 12'hFFC, 12'h006, 12'h01D};
      foreach (unmapped[i]) begin
        apb_transfer(1'b0, unmapped[i], '0, 1'b0, value, slave_error, completed);
        if (!slave_error || value != 0)
          report_error($sformatf("read of unmapped 0x%03h gave pslverr %0d and 0x%08h", unmapped[i], slave_error, value));
        apb_transfer(1'b1, unmapped[i], '1, 1'b0, value, slave_error, completed);
        if (!slave_error)
          report_error($sformatf("write of unmapped 0x%03h gave no pslverr", unmapped[i]));
      end
      check_registers_reset("after writes to unmapped addresses");

      // Read-write registers
      write_register(RegCtrl, 32'hFFFF_FFFE);
      expect_register(RegCtrl, 32'h0, "CTRL after writing 0xFFFFFFFE");
      write_register(RegCtrl, 32'hFFFF_FFFF);
      expect_register(RegCtrl, 32'h1, "CTRL after writing 0xFFFFFFFF");
      write_register(RegIrqEnable, 32'hFFFF_FFFF);
      expect_register(RegIrqEnable, 32'h3, "IRQ_ENABLE after writing 0xFFFFFFFF");
      write_register(RegIrqEnable, 32'h2);
      expect_register(RegIrqEnable, 32'h2, "IRQ_ENABLE after writing 2");
      write_register(RegIrqEnable, 32'h0);

      // Read-only registers ignore writes without an error
      write_register(RegId, 32'h0);
      write_register(RegStatus, 32'hFFFF_FFFF);
      write_register(RegTilePoints, 32'hFFFF_FFFF);
      write_register(RegTileTree, 32'hFFFF_FFFF);
      write_register(RegTileCycles, 32'hFFFF_FFFF);
      write_register(RegIrqStatus, 32'hFFFF_FFFF);
      expect_register(RegId, IdValue, "ID after a write");
      expect_register(RegStatus, 0, "STATUS after a write");
      expect_register(RegTilePoints, 0, "TILE_POINTS after a write");
      expect_register(RegTileTree, 0, "TILE_TREE after a write");
      expect_register(RegTileCycles, 0, "TILE_CYCLES after a write");
      expect_register(RegIrqStatus, 0, "IRQ_STATUS after a write");

      // Interrupt from a finished tile
      enable_block();
      run_tile(tiles[0], 1'b1, flight);
      if (apb_irq)
        report_error("apb_irq high with IRQ_ENABLE clear");
      write_register(RegIrqEnable, 32'h1);
      expect_irq(1'b1, "after enabling DONE");
      write_register(RegIrqStatus, 32'h2);
      expect_register(RegIrqStatus, 32'h1, "IRQ_STATUS after clearing the other bit");
      write_register(RegIrqStatus, 32'h0);
      expect_register(RegIrqStatus, 32'h1, "IRQ_STATUS after writing 0");
      write_register(RegIrqStatus, 32'h1);
      expect_irq(1'b0, "after clearing DONE");
      write_register(RegIrqEnable, 32'h2);

      // Overlong interrupt
      run_tile(tiles[1], 1'b1, flight);
      expect_register(RegIrqStatus, 32'h3, "IRQ_STATUS after the overlong tile");
      if (!apb_irq)
        report_error("apb_irq low with OVERLONG enabled and set");
      write_register(RegIrqStatus, 32'h2);
      expect_irq(1'b0, "after clearing OVERLONG");
      expect_register(RegIrqStatus, 32'h1, "IRQ_STATUS after clearing OVERLONG");
      read_register(RegStatus, value);
      if (!value[1])
        report_error("STATUS.OVERLONG cleared by the write to IRQ_STATUS");
      write_register(RegIrqEnable, 32'h0);
      write_register(RegIrqStatus, 32'h3);

      // Traffic during a build, with ENABLE cleared and set again
      note("APB traffic during the build of work_1");
      done_flights.delete();
      fork
        begin
          bit aborted;
          send_tile(tiles[2], aborted);
        end
      join_none
      wait_tile_point(AtStart, 0);
      write_register(RegCtrl, 32'h0);
      drained = 1'b0;
      accesses = 0;
      while (!drained) begin
        int choice;
        logic [11:0] address;
        accesses++;
        choice = random_below(6);
        address = 12'(4 * random_below(8));
        case (choice)
          0: begin
            read_register(address, value);
            if (address == RegId && value != IdValue)
              report_error($sformatf("ID reads 0x%08h during the build", value));
            if (address == RegTilePoints && value != last_points)
              report_error("TILE_POINTS changed during the build");
            if (address == RegTileTree && value != last_tree)
              report_error("TILE_TREE changed during the build");
            if (address == RegStatus && active_flight != null && active_flight.loaded
                && active_flight.beats_out == 0 && core_cycle - active_flight.start_cycle > 800 && !value[0])
              report_error("STATUS.BUSY clear during the build");
          end
          1: write_register(RegCtrl, {random_word()});
          2: write_register(RegIrqEnable, random_word());
          3: write_register(RegIrqStatus, random_word());
          4: begin
            write_register(random_percent(50) ? RegId : RegTileTree, random_word());
          end
          default: begin
            apb_transfer(random_percent(50), 12'h040 + 12'(4 * random_below(16)), random_word(), 1'b0, value,
                         slave_error, completed);
            if (!slave_error)
              report_error("unmapped access during the build gave no pslverr");
          end
        endcase
        drained = !flight_open() || active_flight.beats_out > 0;
      end
      note($sformatf("%0d APB accesses made during the build", accesses));
      write_register(RegIrqEnable, 32'h0);
      write_register(RegIrqStatus, 32'h3);
      write_register(RegCtrl, 32'h1);
      wait_flight(flight, TileTimeout);
      if (flight != null)
        check_tile_status(flight, 1'b1, 1'b1);

      // Clearing ENABLE while idle closes the input
      write_register(RegCtrl, 32'h0);
      repeat (100) core_step();
      expect_input_closed(100, "with ENABLE cleared while idle");
      enable_block();

      // Clear ENABLE in a build with the next tile waiting on the input
      note("ENABLE cleared during the build of work_1, size_100 offered behind it");
      done_flights.delete();
      fork
        begin
          bit aborted;
          send_tile(tiles[2], aborted);
          drive_tile(tiles[0], aborted);
        end
      join_none
      wait_tile_point(AtBuild, 0);
      repeat (100) core_step();
      write_register(RegCtrl, 32'h0);
      if (!flight_open() || active_flight.beats_out > 0)
        report_error("the write of CTRL did not complete during the build of work_1");
      else
        note($sformatf("CTRL cleared %0d cycles after the first input beat", core_cycle - active_flight.start_cycle));
      expect_tile_held(tiles[0], "after ENABLE was cleared during the build");

      // W1C in each pclk cycle around a finish push, from the start of the drain on
      write_register(RegIrqEnable, 32'h1);
      for (int offset = 0; offset < 16; offset++) begin
        write_register(RegIrqStatus, 32'h3);
        expect_irq(1'b0, "after clearing IRQ_STATUS");
        irq_seen_high = 1'b0;
        done_flights.delete();
        fork
          begin
            bit aborted;
            send_tile(tiles[0], aborted);
          end
        join_none
        wait_tile_point(AtDrain, 1);
        repeat (offset + 1) apb_step();
        apb_transfer(1'b1, RegIrqStatus, 32'h1, 1'b1, value, slave_error, completed);
        wait_flight(flight, TileTimeout);
        if (flight == null)
          break;
        repeat (20) apb_step();
        read_register(RegIrqStatus, value);
        if (!value[0] && !irq_seen_high)
          report_error($sformatf("DONE lost when IRQ_STATUS was cleared %0d pclk cycles into the drain", offset));
        note($sformatf("clear %0d pclk cycles into the drain: DONE %s", offset,
                       choose(value[0], "kept", "cleared after it was seen")));
        check_tile_status(flight, 1'b1, 1'b0);
      end
      write_register(RegIrqEnable, 32'h0);

      // Saturate TILE_CYCLES by holding the result stream
      note("tile size_1 with the result stream held for 66,000 cycles");
      done_flights.delete();
      sink_ready_percent = 0;
      fork
        begin
          bit aborted;
          send_tile(tiles[3], aborted);
        end
      join_none
      wait_tile_point(AtBuild, 0);
      repeat (66000) core_step();
      sink_ready_percent = 100;
      wait_flight(flight, TileTimeout);
      if (flight != null)
        check_tile_status(flight, 1'b1, 1'b1);
    endtask

    // Send a tile and pulse the core reset at a point of it
    task automatic core_reset_during(input Tile tile, input tile_phase_t phase, input int offset);
      done_flights.delete();
      fork
        begin
          bit aborted;
          send_tile(tile, aborted);
        end
      join_none

      // Wait for the trigger
      wait_tile_point(phase, offset);
      if (phase == AtStart || phase == AtBuild || phase == AtFinish)
        repeat (offset) core_step();
      pulse_core_reset(8);
    endtask

    // Present the next tile from the reset on, so that a beat waits in the first ready cycle
    task automatic tile_after_core_reset(input Tile tile);
      Flight flight;
      longint released;
      done_flights.delete();
      released = core_cycle;
      fork
        begin
          bit aborted;
          send_tile(tile, aborted);
        end
      join_none
      wait_flight(flight, TileTimeout);
      if (flight == null)
        return;
      if (flight.start_cycle - released > 200)
        report_error($sformatf("first input beat taken %0d cycles after the core reset", flight.start_cycle - released));
      check_tile_status(flight, 1'b1, 1'b1);
    endtask

    // Check the idle status after a core reset, where a finished tile's push may have been cut
    task automatic settle_after_core_reset(input Flight finished);
      logic [31:0] status;
      int waited;
      repeat (2) core_step();
      wait_input_ready(ReadyTimeout, waited);
      repeat (20) apb_step();
      read_register(RegStatus, status);
      if (status[7:0] != 0)
        report_error($sformatf("STATUS reads 0x%08h after the core reset, expected idle", status));
      if (finished != null && status[15:8] == 8'(tile_count + 1)) begin
        note($sformatf("finish push of tile %s arrived across the core reset", finished.tile.name));
        tile_count = (tile_count + 1) % 256;
        last_points = finished.tile.points;
        last_tree = tree_word(finished.tile);
        last_cycles = finished.cycles;
      end
      else if (status[15:8] != 8'(tile_count)) begin
        report_error($sformatf("STATUS.TILES reads %0d after the core reset, expected %0d", status[15:8], tile_count));
      end
      else if (finished != null) begin
        note($sformatf("finish push of tile %s was cut by the core reset", finished.tile.name));
      end
      expect_register(RegTilePoints, last_points, "TILE_POINTS after the core reset");
      expect_register(RegTileTree, last_tree, "TILE_TREE after the core reset");
      expect_register(RegTileCycles, last_cycles, "TILE_CYCLES after the core reset");
      expect_register(RegCtrl, 32'h1, "CTRL after the core reset");
    endtask

    // Whether a pclk rise falls after one time and no later than another, and whether one is too near a bound to tell
    function automatic bit pclk_rise_between(real opened, real closed, output bit near);
      bit found;
      found = 1'b0;
      near = 1'b0;
      foreach (pclk_rises[i]) begin
        if (pclk_rises[i] > opened && pclk_rises[i] <= closed)
          found = 1'b1;
        if ((pclk_rises[i] > opened - EdgeMarginNs && pclk_rises[i] < opened + EdgeMarginNs)
            || (pclk_rises[i] > closed - EdgeMarginNs && pclk_rises[i] < closed + EdgeMarginNs))
          near = 1'b1;
      end
      return found;
    endfunction

    // Whether taking the held beat three edges from now puts a pclk rise in the cycle after edge 2 (early), or
    // leaves no pclk rise after edge 2 up to edge 7 (late)
    function automatic bit pclk_phase_fits(bit late_phase);
      real edge_two;
      real rise;
      edge_two = $realtime - SkewPs / 1000.0 + 5.0 * period_ns;
      for (int k = 0; k < 4; k++) begin
        rise = pclk_rises[pclk_rises.size() - 1] + k * pclk_period_ns;
        if (!late_phase && rise > edge_two + EdgeMarginNs && rise < edge_two + period_ns - EdgeMarginNs)
          return 1'b1;
        if (late_phase && rise > edge_two + 5.0 * period_ns - pclk_period_ns + EdgeMarginNs
            && rise < edge_two - EdgeMarginNs)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Hold the last result beat of a tile, take it at edge 0 of a chosen pclk phase and let rst_n fall in the
    // given cycle after that edge, then check the done event at the APB side
    task automatic core_reset_at_last_beat(input Tile tile, input int cycle, input bit late_phase);
      Flight flight;
      logic [31:0] status;
      logic [31:0] value;
      real push_start;
      real push_end;
      bit kept;
      bit near;
      bit held;
      int waited;
      write_register(RegIrqStatus, 32'h3);
      done_flights.delete();
      sink_by_test = 1'b1;
      fork
        begin
          bit aborted;
          send_tile(tile, aborted);
        end
      join_none

      // Take every result beat but the last
      held = 1'b0;
      waited = 0;
      while (!held && waited < TileTimeout) begin
        core_step();
        held = m_axis_tvalid && m_axis_tlast;
        m_axis_tready = !held;
        waited++;
      end
      waited = 0;
      while (held && !pclk_phase_fits(late_phase) && waited <= 200) begin
        core_step();
        waited++;
      end
      if (!held || waited > 200) begin
        report_error($sformatf("tile %s: last result beat never held in the %s pclk phase", tile.name,
                               choose(late_phase, "late", "early")));
        sink_by_test = 1'b0;
        return;
      end

      // Step from edge -3 on, taking the beat at edge 0 and pulsing rst_n for 8 cycles from the given one
      push_start = 0.0;
      push_end = 0.0;
      for (int edge_number = -3; edge_number < cycle + 8 || edge_number <= 2; edge_number++) begin
        if (edge_number == 2)
          push_start = $realtime - SkewPs / 1000.0;
        if (edge_number == cycle + 3)
          push_end = $realtime - SkewPs / 1000.0;
        if (edge_number == cycle)
          drive_rst_n = 1'b0;
        m_axis_tready = edge_number == -1;
        core_step();
      end
      drive_rst_n = 1'b1;
      sink_by_test = 1'b0;

      // Outcome by the interface rules
      near = 1'b0;
      if (cycle <= -3) begin
        kept = 1'b0;
        if (done_flights.size() != 0)
          report_error($sformatf("tile %s: last beat accepted with rst_n low from cycle %0d", tile.name, cycle));
      end
      else if (done_flights.size() == 0) begin
        report_error($sformatf("tile %s: last beat not accepted with rst_n low from cycle %0d", tile.name, cycle));
        return;
      end
      else begin
        flight = done_flights.pop_front();
        kept = cycle >= 5 || (cycle >= 0 && pclk_rise_between(push_start, push_end, near));
      end

      // Registers once the idle push of the reset has arrived
      repeat (2) core_step();
      wait_input_ready(ReadyTimeout, waited);
      repeat (20) apb_step();
      read_register(RegStatus, status);
      if (status[7:0] != 0)
        report_error($sformatf("STATUS reads 0x%08h after the core reset, expected idle", status));
      if (near)
        kept = status[15:8] == 8'(tile_count + 1);
      if (status[15:8] != 8'(kept ? tile_count + 1 : tile_count))
        report_error($sformatf("rst_n low from cycle %0d in the %s pclk phase: STATUS.TILES reads %0d, expected %0d",
                               cycle, choose(late_phase, "late", "early"), status[15:8],
                               kept ? tile_count + 1 : tile_count));
      if (kept) begin
        tile_count = (tile_count + 1) % 256;
        last_points = flight.tile.points;
        last_tree = tree_word(flight.tile);
        last_cycles = flight.cycles;
      end
      expect_register(RegTilePoints, last_points, "TILE_POINTS after a core reset at the last beat");
      expect_register(RegTileTree, last_tree, "TILE_TREE after a core reset at the last beat");
      expect_register(RegTileCycles, last_cycles, "TILE_CYCLES after a core reset at the last beat");
      read_register(RegIrqStatus, value);
      if (value != {31'd0, kept} || apb_irq != kept)
        report_error($sformatf("rst_n low from cycle %0d: IRQ_STATUS 0x%08h and apb_irq %0d, expected DONE %0d", cycle,
                               value, apb_irq, kept));
      note($sformatf("rst_n low from cycle %0d after the last beat, %s pclk phase: done event %s%s", cycle,
                     choose(late_phase, "late", "early"), choose(kept, "kept", "lost"),
                     choose(near, " (pclk edge at a bound, either allowed)", "")));
    endtask

    // Core reset alone at each point of a tile and of the crossings
    task automatic test_core_reset();
      Tile tiles[$];
      Flight flight;
      int waited;
      load_cases('{"work_0", "work_1", "work_2", "size_100", "size_17", "size_9"}, tiles);
      power_up();
      enable_block();

      // Mid-load, mid-build and mid-drain
      for (int phase = 0; phase < 3; phase++) begin
        tile_phase_t point;
        point = phase == 0 ? AtLoad : (phase == 1 ? AtBuild : AtDrain);
        sink_ready_percent = phase == 2 ? 60 : 100;
        note($sformatf("core reset in %s of %s", choose(phase == 0, "load", choose(phase == 1, "build", "drain")),
                       tiles[phase].name));
        write_register(RegIrqStatus, 32'h3);
        core_reset_during(tiles[phase], point, phase == 0 ? 200 : (phase == 1 ? 1500 : 100));
        sink_ready_percent = 100;
        repeat (2) core_step();
        wait_input_ready(ReadyTimeout, waited);
        note($sformatf("s_axis_tready rose %0d cycles after the core reset ended", waited));
        settle_after_core_reset(null);
        expect_register(RegIrqStatus, 32'h0, "IRQ_STATUS after the idle push of a core reset");
        run_tile(tiles[3], 1'b1, flight);
      end

      // Sweep over the configuration pull at the tile start
      note("core reset swept over the configuration pull");
      for (int offset = 0; offset < 40; offset++) begin
        core_reset_during(tiles[3], AtStart, offset);
        tile_after_core_reset(tiles[4 + offset % 2]);
      end

      // Sweep over the status push at the tile finish
      note("core reset swept over the status push");
      for (int offset = 0; offset < 40; offset++) begin
        core_reset_during(tiles[4], AtFinish, offset);
        flight = done_flights.size() > 0 ? done_flights[0] : null;
        settle_after_core_reset(flight);
        run_tile(tiles[5], 1'b1, flight);
      end

      // Each cycle around the last result beat, in both pclk phases, each followed by a full tile
      note("core reset in each cycle around the last result beat");
      write_register(RegIrqEnable, 32'h1);
      for (int late = 0; late < 2; late++) begin
        for (int cycle = late != 0 ? 0 : -3; cycle <= (late != 0 ? 4 : 5); cycle++) begin
          core_reset_at_last_beat(tiles[3], cycle, late != 0);
          run_tile(tiles[0], 1'b1, flight);
        end
      end
      write_register(RegIrqEnable, 32'h0);
    endtask

    // APB reset alone in a build and in each pclk cycle of a crossing
    task automatic test_apb_reset();
      Tile tiles[$];
      Flight flight;
      logic [31:0] value;
      logic [31:0] status;
      bit slave_error;
      bit completed;
      load_cases('{"work_0", "size_100"}, tiles);
      power_up();
      write_register(RegIrqEnable, 32'h1);
      enable_block();

      // Mid-build, with the next tile waiting on the input
      done_flights.delete();
      fork
        begin
          bit aborted;
          send_tile(tiles[0], aborted);
          drive_tile(tiles[1], aborted);
        end
      join_none
      wait_tile_point(AtBuild, 0);
      repeat (1000) core_step();
      note("APB reset during the build of work_0, size_100 offered behind it");
      pulse_apb_reset(4);
      repeat (2) apb_step();
      apb_transfer(1'b0, RegId, '0, 1'b1, value, slave_error, completed);
      if (!completed || value != IdValue)
        report_error($sformatf("read of ID in the first cycle after the APB reset gave 0x%08h", value));
      clear_status_mirror();
      check_registers_reset("after the APB reset in the build");
      if (!flight_open() || active_flight.beats_out > 0)
        report_error("the APB reset and its register checks did not fall in the build of work_0");
      else
        note($sformatf("APB reset and register checks done %0d cycles after the first input beat",
                       core_cycle - active_flight.start_cycle));

      // No new tile until ENABLE is set again
      expect_tile_held(tiles[1], "after the APB reset during the build");
      if (apb_irq)
        report_error("apb_irq high after the APB reset cleared IRQ_ENABLE");

      // Sweep over the tile start, and over the drain and the finish push
      for (int edge_point = 0; edge_point < 2; edge_point++) begin
        note($sformatf("APB reset swept over the %s", choose(edge_point == 0, "tile start", "drain and the finish push")));
        for (int offset = 0; offset < (edge_point == 0 ? 12 : 16); offset++) begin
          bit finished_before;
          enable_block();
          done_flights.delete();
          fork
            begin
              bit aborted;
              send_tile(tiles[1], aborted);
            end
          join_none
          wait_tile_point(edge_point == 0 ? AtStart : AtDrain, 1);
          repeat (offset) apb_step();
          finished_before = done_flights.size() > 0;

          // Start a read that the reset cuts
          fork
            begin
              logic [31:0] unused;
              bit slave_error;
              bit completed;
              apb_transfer(1'b0, RegStatus, '0, 1'b0, unused, slave_error, completed);
            end
          join_none
          pulse_apb_reset(4);
          repeat (2) apb_step();
          apb_transfer(1'b0, RegCtrl, '0, 1'b1, value, slave_error, completed);
          if (!completed || value != 0)
            report_error($sformatf("read of CTRL in the first cycle after the APB reset gave 0x%08h", value));
          clear_status_mirror();
          wait_flight(flight, TileTimeout);
          if (flight == null)
            break;
          if (!finished_before) begin
            check_tile_status(flight, 1'b1, 1'b1);
          end
          else begin
            repeat (30) apb_step();
            read_register(RegStatus, status);
            if (status == 32'h0000_0100) begin
              note($sformatf("finish push of tile %s arrived across the APB reset", flight.tile.name));
              tile_count = 1;
              expect_register(RegTilePoints, flight.tile.points, "TILE_POINTS after a push met the APB reset");
              expect_register(RegTileTree, tree_word(flight.tile), "TILE_TREE after a push met the APB reset");
              expect_register(RegIrqStatus, 32'h1, "IRQ_STATUS after a push met the APB reset");
            end
            else if (status == 0) begin
              note($sformatf("finish push of tile %s was cut by the APB reset", flight.tile.name));
              expect_register(RegTilePoints, 0, "TILE_POINTS after a push was cut by the APB reset");
              expect_register(RegIrqStatus, 0, "IRQ_STATUS after a push was cut by the APB reset");
            end
            else begin
              report_error($sformatf("STATUS reads 0x%08h after a push met the APB reset", status));
            end
          end
          repeat (100) core_step();
          expect_input_closed(60, "with ENABLE cleared by the APB reset");
        end
      end
    endtask

    // Random traffic, then both resets together from that state
    task automatic random_traffic_start(input Tile tile);
      bubble_percent = random_below(40);
      sink_ready_percent = 40 + random_below(61);
      scramble_unread = 1'b1;
      traffic_stop = 1'b0;
      fork
        begin
          bit aborted;
          send_tile(tile, aborted);
        end
        apb_reader();
        begin
          logic [31:0] unused;
          bit slave_error;
          bit completed;
          while (!traffic_stop) begin
            repeat (5 + random_below(40)) apb_step();
            if (!traffic_stop)
              apb_transfer(1'b1, random_percent(50) ? RegIrqEnable : RegIrqStatus, random_word(), 1'b0, unused,
                           slave_error, completed);
          end
        end
      join_none
    endtask

    task automatic test_both_resets();
      Tile tiles[$];
      Tile after;
      Flight flight;
      load_cases('{"work_0", "work_1", "wall", "duplicates", "small_mix", "size_2048"}, tiles);
      power_up();
      for (int round = 0; round < 4; round++) begin
        int delay;
        Tile disturbed;
        disturbed = tiles[round % 3];
        enable_block();
        random_traffic_start(disturbed);
        delay = 20 + random_below(5000);
        note($sformatf("both resets %0d cycles into random traffic on %s", delay, disturbed.name));
        repeat (delay) core_step();
        traffic_stop = 1'b1;
        both_resets();
        bubble_percent = 0;
        sink_ready_percent = 100;
        scramble_unread = 1'b0;

        // State after power-up
        check_registers_reset("after both resets");
        repeat (100) core_step();
        after = tiles[3 + round % 3];
        fork
          begin
            bit aborted;
            send_tile(after, aborted);
          end
        join_none
        expect_input_closed(150, "after both resets, before ENABLE is set");
        if (m_axis_tvalid)
          report_error("m_axis_tvalid high after both resets");
        done_flights.delete();
        write_register(RegCtrl, 32'h1);
        wait_flight(flight, TileTimeout);
        if (flight != null)
          check_tile_status(flight, 1'b1, 1'b1);
      end
    endtask

    // Each reset alone after one and after two CTRL writes
    task automatic test_config();
      Tile tiles[$];
      Flight flight;
      int waited;
      int scenario;
      load_cases('{"work_0", "work_1", "work_2", "work_3"}, tiles);
      power_up();
      scenario = 0;
      for (int core = 1; core >= 0; core--) begin
        for (int writes = 1; writes <= 2; writes++) begin
          for (int late = 0; late < 2; late++) begin
            Tile tile;
            tile = tiles[scenario % 4];
            scenario++;
            note($sformatf("%s reset alone %s %0d CTRL writes, then tile %s", choose(core != 0, "core", "APB"),
                           choose(late != 0, "well after", "right after"), writes, tile.name));
            both_resets();
            repeat (60) core_step();
            if (s_axis_tready)
              report_error("s_axis_tready high after both resets");
            repeat (writes)
              write_register(RegCtrl, 32'h1);
            if (late != 0)
              repeat (40 + random_below(40)) core_step();
            if (core != 0) begin
              pulse_core_reset(8);
              repeat (2) core_step();
            end
            else begin
              pulse_apb_reset(4);
              repeat (2) apb_step();
              expect_register(RegCtrl, 32'h0, "CTRL after the APB reset");
              repeat (100) core_step();
              expect_input_closed(100, "after the APB reset cleared ENABLE");
              repeat (writes)
                write_register(RegCtrl, 32'h1);
            end
            wait_input_ready(ReadyTimeout, waited);
            run_tile(tile, 1'b1, flight);
          end
        end
      end
    endtask
  endclass

  // Watchdog
  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_us * 1us);
    report_error($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_run();
  end

  // Run
  initial begin : main
    Bench bench;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns, cases from %s", test_name, seed, period_ns,
                   pclk_period_ns, case_dir));
    clocks_ready = 1'b1;
    bench = new();
    case (test_name)
      "workload": bench.test_workload();
      "sizes": bench.test_sizes();
      "directed": bench.test_directed();
      "random": bench.test_random();
      "apb": bench.test_apb();
      "core_reset": bench.test_core_reset();
      "apb_reset": bench.test_apb_reset();
      "both_resets": bench.test_both_resets();
      "config": bench.test_config();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (20) core_step();
    note($sformatf("test %s finished, %0d errors", test_name, error_count));
    finish_run();
  end

endmodule
