`timescale 1ns / 1ps

module msr_tb;

  // PLAN LAYOUT
  localparam int VECTOR_WORDS = 1 << 22;
  localparam int FRAME_WORDS = 32;
  localparam int ACTION_WORDS = 16;
  localparam logic [35:0] NONE = '1;
  localparam int MAX_FRAMES = 256;

  localparam int FLAG_TUSER = 0;
  localparam int FLAG_ENHANCED = 1;
  localparam int FLAG_IGNORED = 2;
  localparam int FLAG_STATUS = 3;
  localparam int FLAG_STATS = 4;
  localparam int FLAG_VARIANT = 5;
  localparam int FLAG_RESET_BEFORE = 6;
  localparam int FLAG_SURR_CHECK = 7;
  localparam int FLAG_SURR = 8;
  localparam int FLAG_STAT_CHECK = 9;
  localparam int FLAG_STAT = 10;
  localparam int FLAG_ENH_CHECK = 11;
  localparam int FLAG_ENH = 12;
  localparam int FLAG_COUNT_CHECK = 13;
  localparam int FLAG_RESET_OFFLINE = 14;
  localparam int FLAG_RESET_HELD = 15;
  localparam int FLAG_EITHER = 16;
  localparam int FLAG_NO_GAPS = 17;

  localparam int ACTION_COMMIT = 1;
  localparam int ACTION_COMMIT_ERROR = 2;
  localparam int ACTION_BUSY = 3;
  localparam int ACTION_BUSY_POLL = 4;
  localparam int ACTION_PRESETN = 5;
  localparam int ACTION_PRESETN_TUSER = 6;
  localparam int ACTION_RSTN_APB = 7;
  localparam int ACTION_RSTN_POLL = 8;
  localparam int ACTION_STATUS_KEEP = 9;
  localparam int ACTION_TRIAL_STATUS = 10;
  localparam int ACTION_RSTN_COMMIT = 11;
  localparam int LINE_BLANK = 32'hFFFF;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] REG_WIDTH = 12'h010;
  localparam logic [11:0] REG_HEIGHT = 12'h014;
  localparam logic [11:0] REG_MODE = 12'h018;
  localparam logic [11:0] REG_COEF1 = 12'h020;
  localparam logic [11:0] REG_WEIGHT1 = 12'h030;
  localparam logic [11:0] REG_BETA = 12'h040;
  localparam logic [11:0] REG_SPAN_MIN = 12'h044;
  localparam logic [11:0] REG_P1 = 12'h050;
  localparam logic [11:0] REG_P99 = 12'h054;
  localparam logic [11:0] REG_GAIN = 12'h058;
  localparam logic [31:0] ID_VALUE = 32'h4D535201;

  localparam int LATENCY = 24;
  localparam real PCLK_PERIOD = 20.0;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic [35:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  wire  [35:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        pclk;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  msr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string       test_name;
  string       vector_path;
  real         period_ns;
  logic [35:0] vectors [VECTOR_WORDS];
  int          frame_count;
  int          action_count;
  int          frame_base;
  int          action_base;
  int          hblank;
  int          gap_rate;
  int          gap_state;
  int          errors;
  string       first_error;
  longint      cycle;
  bit          source_go;
  bit          source_done;
  bit          finished;

  // source position, set with each driven cycle
  int          src_frame;
  int          src_line;
  int          src_beat;
  bit          src_in_blank;
  longint      src_blank_end;
  longint      src_next_tuser_edge;
  bit          src_tuser_sent;

  // resets
  int          rst_epoch;
  int          rst_release_count;
  realtime     rst_release_time;

  // checker state
  bit          check_on;
  bit          ignoring;
  int          line_first;
  int          line_count;
  real         min_line_rate;
  longint      line_total;
  longint      enhanced_beats;
  longint      passed_beats;
  longint      ignored_beats;
  bit          variant_a_ok [MAX_FRAMES];
  bit          variant_b_ok [MAX_FRAMES];
  bit          variant_seen [MAX_FRAMES];

  // trial outcomes, read from STATUS during each trial frame
  bit          outcome_known [MAX_FRAMES];
  bit          outcome_overrun [MAX_FRAMES];
  bit          rstn_commit_done;

  // CHECK HELPERS
  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("%0t ERROR %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (flag(frame, FLAG_ENHANCED) && enhanced_beats == 0 && source_done) begin
        fail("the plan has enhanced frames but no enhanced beat was checked");
        break;
      end
    end
    if (source_done && line_total == 0) begin
      fail("no output line was seen");
    end
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload") begin
      $display("FIGURE pixels_per_clock %0.4f", min_line_rate);
    end
    $display("beats: %0d enhanced, %0d passed, %0d ignored; %0d output lines", enhanced_beats, passed_beats,
             ignored_beats, line_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish(0);
  endtask

  function automatic logic [35:0] word(input longint index);
    return vectors[int'(index)];
  endfunction

  function automatic logic [35:0] field(input int frame, input int index);
    return vectors[frame_base + frame * FRAME_WORDS + index];
  endfunction

  function automatic bit flag(input int frame, input int index);
    return field(frame, 0)[index];
  endfunction

  // INPUT SCENES
  function automatic logic [31:0] noise_hash(input int unsigned seed, input int unsigned frame,
                                             input int unsigned x, input int unsigned y);
    logic [31:0] state;
    logic [31:0] start;
    start = (frame * 32'hC2B2AE3D) ^ (seed * 32'h27D4EB2F + 32'h165667B1);
    state = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ start;
    repeat (2) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    return state;
  endfunction

  function automatic logic [35:0] scene_pixel(input int frame, input int x, input int y);
    int scene;
    int width;
    int height;
    int index;
    int level;
    int radius;
    int dx;
    int dy;
    int red;
    int green;
    int blue;
    logic [31:0] hashed;
    scene = int'(field(frame, 3));
    width = int'(field(frame, 1));
    height = int'(field(frame, 2));
    index = int'(field(frame, 5));
    if (scene == 1) begin
      return {12'd300, 12'd200, 12'd120};
    end
    hashed = noise_hash(int'(field(frame, 4)), index, x, y);
    if (scene == 3) begin
      level = (4096 + int'((hashed >> 4) & 4095)) >> (12 - int'(((hashed & 15) * 3) >> 2));
      return {level[11:0], level[11:0], level[11:0]};
    end
    level = 16 + (x * 160) / width + (y * 96) / height;
    level = level + 48 * ((((x * 8) / width) ^ ((y * 8) / height)) & 1);
    if (x > width / 2 + index) begin
      level = level + 100;
    end
    radius = width / 10 + 4;
    dx = x - (width / 4 + index);
    dy = y - height / 3;
    dx = dx < 0 ? -dx : dx;
    dy = dy < 0 ? -dy : dy;
    if (dx + dy < radius) begin
      level = 2600;
    end
    red = (level * 5) / 4 + int'(hashed & 31);
    green = level + int'((hashed >> 5) & 31);
    blue = (level * 3) / 4 + int'((hashed >> 10) & 31);
    if (x < width / 8 && y >= height - height / 8) begin
      red = int'((hashed >> 20) & 3);
      green = int'((hashed >> 22) & 3);
      blue = int'((hashed >> 24) & 3);
    end
    red = red > 4095 ? 4095 : red;
    green = green > 4095 ? 4095 : green;
    blue = blue > 4095 ? 4095 : blue;
    return {red[11:0], green[11:0], blue[11:0]};
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.68;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.17;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PLAN LOADING
  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    source_go = 0;
    source_done = 0;
    finished = 0;
    src_frame = -1;
    src_line = 0;
    src_beat = 0;
    src_in_blank = 0;
    src_blank_end = 0;
    src_next_tuser_edge = 0;
    src_tuser_sent = 0;
    rst_epoch = 0;
    rst_release_count = 0;
    rst_release_time = 0;
    check_on = 0;
    ignoring = 1;
    line_first = -1;
    line_count = 0;
    min_line_rate = 1.0e9;
    line_total = 0;
    enhanced_beats = 0;
    passed_beats = 0;
    ignored_beats = 0;
    for (int index = 0; index < MAX_FRAMES; index++) begin
      variant_a_ok[index] = 1;
      variant_b_ok[index] = 1;
      variant_seen[index] = 0;
      outcome_known[index] = 0;
      outcome_overrun[index] = 0;
    end
    rstn_commit_done = 0;
    for (int index = 0; index < 16; index++) begin
      vectors[index] = '0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.68;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = {"tests/cases/vectors/", test_name, ".hex"};
    end
    $display("test %s, vectors %s, clk period %0.3f ns", test_name, vector_path, period_ns);
    $readmemh(vector_path, vectors);
    if (vectors[0] != 36'h4D53_5201) begin
      fail($sformatf("no plan in %s", vector_path));
      finish_run();
    end
    frame_count = int'(vectors[1]);
    action_count = int'(vectors[2]);
    frame_base = int'(vectors[3]);
    action_base = int'(vectors[4]);
    hblank = int'(vectors[5]);
    gap_rate = int'(vectors[6]);
    gap_state = int'(vectors[7]) * 32'h2545F491 + 1;
    if (frame_count > MAX_FRAMES) begin
      fail("plan has too many frames");
      finish_run();
    end
  end

  // WATCHDOG
  initial begin
    longint limit;
    #1;
    limit = 200000;
    for (int frame = 0; frame < frame_count; frame++) begin
      limit = limit + 2 * (longint'(field(frame, 1)) + hblank + 8) * (longint'(field(frame, 2)) + 2)
              + longint'(field(frame, 9)) + 2000;
    end
    wait (cycle > limit);
    fail($sformatf("watchdog: run still going after %0d clocks (frame %0d line %0d)", cycle, src_frame, src_line));
    finish_run();
  end

  // VIDEO SOURCE
  task automatic drive_idle();
    logic [31:0] junk;
    @(posedge clk);
    #1;
    gap_state = xorshift(gap_state);
    junk = gap_state;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {junk[3:0], junk};
    s_axis_tuser = junk[7] & junk[9];
    s_axis_tlast = junk[8] & junk[10];
    src_beat = -1;
  endtask

  task automatic drive_beat(input int frame, input int beat, input int x, input int y, input bit first,
                            input bit last);
    @(posedge clk);
    #1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = scene_pixel(frame, x, y);
    s_axis_tuser = first;
    s_axis_tlast = last;
    src_frame = frame;
    src_line = y;
    src_beat = beat;
    src_in_blank = 0;
  endtask

  task automatic release_rst_n();
    #2;
    rst_n = 1'b1;
    rst_release_time = $realtime;
    rst_release_count++;
  endtask

  task automatic send_frame(input int frame, input bit release_first);
    int width;
    int height;
    int odd_line;
    int odd_length;
    int lines;
    int length;
    int beat;
    int reset_line;
    bit gaps;
    width = int'(field(frame, 1));
    height = int'(field(frame, 2));
    odd_line = field(frame, 6) == NONE ? -1 : int'(field(frame, 6));
    odd_length = int'(field(frame, 7));
    lines = height + int'(field(frame, 8));
    reset_line = field(frame, 18) == NONE ? -1 : int'(field(frame, 18));
    gaps = gap_rate != 0 && !flag(frame, FLAG_NO_GAPS);
    beat = 0;
    src_tuser_sent = 0;
    for (int y = 0; y < lines; y++) begin
      length = y == odd_line ? odd_length : width;
      for (int x = 0; x < length; x++) begin
        if (!(release_first && beat == 0) && y != reset_line) begin
          gap_state = xorshift(gap_state);
          while (gaps && int'(gap_state & 255) < gap_rate) begin
            drive_idle();
            gap_state = xorshift(gap_state);
          end
        end
        drive_beat(frame, beat, x, y, flag(frame, FLAG_TUSER) && beat == 0, x == length - 1);
        if (beat == 0) begin
          src_tuser_sent = 1;
        end
        if (release_first && beat == 0) begin
          release_rst_n();
        end
        if (y == reset_line && x == 10) begin
          #1;
          rst_n = 1'b0;
        end
        if (y == reset_line && x == 50) begin
          release_rst_n();
        end
        beat++;
      end
      src_line = y + 1;
      repeat (hblank) begin
        drive_idle();
      end
    end
  endtask

  initial begin : source
    int blank;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    wait (source_go);
    repeat (200) begin
      drive_idle();
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      if (flag(frame, FLAG_RESET_OFFLINE)) begin
        drive_idle();
        #1;
        rst_n = 1'b0;
        repeat (20) begin
          drive_idle();
        end
        drive_idle();
        release_rst_n();
        repeat (600) begin
          drive_idle();
        end
      end
      if (flag(frame, FLAG_RESET_HELD)) begin
        drive_idle();
        #1;
        rst_n = 1'b0;
        while (!rstn_commit_done) begin
          drive_idle();
        end
        repeat (2) begin
          drive_idle();
        end
        drive_idle();
        release_rst_n();
        repeat (40) begin
          drive_idle();
        end
      end
      if (flag(frame, FLAG_RESET_BEFORE)) begin
        drive_idle();
        #1;
        rst_n = 1'b0;
        repeat (20) begin
          drive_idle();
        end
      end
      src_next_tuser_edge = cycle + 2;
      send_frame(frame, flag(frame, FLAG_RESET_BEFORE));
      blank = int'(field(frame, 9));
      src_blank_end = cycle + blank;
      src_next_tuser_edge = src_blank_end + 2;
      src_in_blank = 1;
      repeat (blank) begin
        drive_idle();
      end
    end
    repeat (LATENCY + 8) begin
      drive_idle();
    end
    source_done = 1;
  end

  // OUTPUT CHECKER
  typedef enum logic [1:0] {
    EXPECT_IDLE,
    EXPECT_PASS,
    EXPECT_ENHANCED
  } expect_t;

  typedef struct {
    expect_t     kind;
    logic [35:0] data;
    logic [35:0] alternative;
    bit          has_alternative;
    bit          either;
    logic        tuser;
    logic        tlast;
    int          epoch;
    int          frame;
    int          beat;
  } entry_t;

  entry_t history [32];
  longint negedge_count;

  function automatic entry_t classify();
    entry_t entry;
    int frame;
    int beat;
    realtime after_release;
    logic [35:0] error_beat;
    entry.kind = EXPECT_IDLE;
    entry.data = '0;
    entry.alternative = '0;
    entry.has_alternative = 0;
    entry.either = 0;
    entry.tuser = 1'b0;
    entry.tlast = 1'b0;
    entry.epoch = rst_epoch;
    entry.frame = src_frame;
    entry.beat = src_beat;
    if (!rst_n) begin
      ignoring = 1;
      if (s_axis_tvalid) begin
        ignored_beats++;
      end
      return entry;
    end
    if (!s_axis_tvalid) begin
      return entry;
    end
    frame = src_frame;
    beat = src_beat;
    if (frame < 0 || beat < 0) begin
      fail("beat without a plan position");
      return entry;
    end
    if (s_axis_tuser && ignoring) begin
      after_release = $realtime + period_ns / 2.0 - rst_release_time;
      if (after_release < period_ns) begin
        if (!flag(frame, FLAG_IGNORED)) begin
          fail($sformatf("frame %0d: plan expects its tuser to be taken", frame));
        end
      end else if (after_release < 8.0 * period_ns + 8.0 * PCLK_PERIOD + 2.0 * PCLK_PERIOD) begin
        fail($sformatf("frame %0d: tuser inside the reload window, the plan is ambiguous", frame));
      end else begin
        ignoring = 0;
      end
    end
    if (ignoring) begin
      if (s_axis_tuser && !flag(frame, FLAG_IGNORED)) begin
        fail($sformatf("frame %0d: plan expects its tuser to be taken", frame));
      end
      ignored_beats++;
      return entry;
    end
    if (s_axis_tuser && flag(frame, FLAG_IGNORED)) begin
      fail($sformatf("frame %0d: plan expects the frame to be ignored", frame));
    end
    entry.tuser = s_axis_tuser;
    entry.tlast = s_axis_tlast;
    entry.kind = EXPECT_PASS;
    entry.data = s_axis_tdata;
    error_beat = field(frame, 10);
    if (flag(frame, FLAG_ENHANCED) && (error_beat == NONE || longint'(beat) < longint'(error_beat))) begin
      entry.kind = EXPECT_ENHANCED;
      entry.data = word(longint'(field(frame, 11)) + beat);
      if (flag(frame, FLAG_VARIANT)) begin
        entry.has_alternative = 1;
        entry.alternative = word(longint'(field(frame, 12)) + beat);
      end
      if (flag(frame, FLAG_EITHER)) begin
        entry.has_alternative = 1;
        entry.either = 1;
        entry.alternative = s_axis_tdata;
      end
    end
    return entry;
  endfunction

  function automatic string position(input entry_t entry);
    return $sformatf("frame %0d beat %0d", entry.frame, entry.beat);
  endfunction

  task automatic check_output(input entry_t entry);
    if (entry.epoch != rst_epoch) begin
      entry.kind = EXPECT_IDLE;
    end
    if (entry.kind == EXPECT_IDLE) begin
      if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) begin
        fail($sformatf("output not idle (tvalid %b tuser %b tlast %b tdata %h) where no beat is due, after %s",
                       m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, position(entry)));
      end
      return;
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("%s: no output beat 24 clocks after the input beat", position(entry)));
      return;
    end
    if (m_axis_tuser !== entry.tuser || m_axis_tlast !== entry.tlast) begin
      fail($sformatf("%s: tuser/tlast %b%b, expected %b%b", position(entry), m_axis_tuser, m_axis_tlast, entry.tuser,
                     entry.tlast));
    end
    if (entry.kind == EXPECT_PASS) begin
      passed_beats++;
      if (m_axis_tdata !== entry.data) begin
        fail($sformatf("%s: pass-through pixel %h, input was %h", position(entry), m_axis_tdata, entry.data));
      end
      return;
    end
    enhanced_beats++;
    if (!entry.has_alternative) begin
      if (m_axis_tdata !== entry.data) begin
        fail($sformatf("%s: enhanced pixel %h, model %h", position(entry), m_axis_tdata, entry.data));
      end
      return;
    end
    variant_seen[entry.frame] = 1;
    if (m_axis_tdata !== entry.data) begin
      variant_a_ok[entry.frame] = 0;
    end
    if (m_axis_tdata !== entry.alternative) begin
      variant_b_ok[entry.frame] = 0;
    end
    if (!variant_a_ok[entry.frame] && !variant_b_ok[entry.frame]) begin
      if (entry.either) begin
        fail($sformatf("%s: pixel %h is neither the enhanced pixel (%h) nor the input (%h), or the frame mixes both",
                       position(entry), m_axis_tdata, entry.data, entry.alternative));
      end else begin
        fail($sformatf("%s: pixel %h matches neither the committed set (%h) nor the previous set (%h)", position(entry),
                       m_axis_tdata, entry.data, entry.alternative));
      end
      variant_a_ok[entry.frame] = 1;
      variant_b_ok[entry.frame] = 1;
    end
  endtask

  task automatic measure_line();
    real rate;
    if (m_axis_tvalid !== 1'b1) begin
      return;
    end
    if (line_first < 0) begin
      line_first = int'(negedge_count);
      line_count = 0;
    end
    line_count++;
    if (m_axis_tlast === 1'b1) begin
      rate = real'(line_count) / real'(int'(negedge_count) - line_first + 1);
      if (rate < min_line_rate) begin
        min_line_rate = rate;
      end
      line_total++;
      line_first = -1;
    end
  endtask

  initial begin
    negedge_count = 0;
    for (int index = 0; index < 32; index++) begin
      history[index].kind = EXPECT_IDLE;
      history[index].epoch = 0;
      history[index].frame = -1;
      history[index].beat = -1;
    end
  end

  always @(negedge rst_n) begin
    rst_epoch++;
  end

  always @(negedge clk) begin
    entry_t entry;
    negedge_count++;
    if (!check_on && !rst_n && negedge_count > 2) begin
      check_on = 1;
      for (int index = 0; index < 32; index++) begin
        history[index].kind = EXPECT_IDLE;
        history[index].epoch = rst_epoch;
      end
    end
    entry = classify();
    if (check_on) begin
      check_output(history[int'((negedge_count - 25) & 31)]);
      measure_line();
    end
    history[int'(negedge_count & 31)] = entry;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits,
                            input bit started = 0);
    if (!started) begin
      @(posedge pclk);
      #1;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
    end
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    int waits;
    apb_access(1, address, data, unused, error, waits);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    apb_access(0, address, 32'h0, data, error, waits);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h ends with PSLVERR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", name, data, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error_expected,
                              input string name);
    logic error;
    apb_write(address, value, error);
    if (error !== error_expected) begin
      fail($sformatf("write of %h to %s ends with PSLVERR %b, expected %b", value, name, error, error_expected));
    end
  endtask

  // APB MONITOR
  logic presetn_at_edge;
  bit   apb_check_on;

  initial begin
    apb_check_on = 0;
    presetn_at_edge = 1'b0;
  end

  always @(posedge pclk) begin
    presetn_at_edge <= presetn;
  end

  always @(negedge pclk) begin
    if (!presetn && !presetn_at_edge) begin
      apb_check_on <= 1;
    end
    if (apb_check_on) begin
      if (!presetn && !presetn_at_edge && pready !== 1'b0) begin
        fail("pready high while presetn is low");
      end
      if (!(psel && penable && !pwrite) && prdata !== '0) begin
        fail($sformatf("prdata %h outside a read's access phase", prdata));
      end
    end
  end

  // CONTROL
  function automatic logic [31:0] sign_extend(input logic [35:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  task automatic wait_point(input int frame, input int line, input string what);
    if (frame < 0) begin
      return;
    end
    if (line == LINE_BLANK) begin
      wait ((src_frame == frame && src_in_blank) || src_frame > frame);
    end else begin
      wait ((src_frame == frame && (src_line >= line || src_in_blank)) || src_frame > frame);
    end
    if (src_frame > frame) begin
      fail($sformatf("%s planned in frame %0d came too late", what, frame));
    end
  endtask

  task automatic write_staged(input int action);
    logic [11:0] addresses [11];
    addresses = '{REG_WIDTH, REG_HEIGHT, REG_MODE, REG_COEF1, REG_COEF1 + 12'h4, REG_COEF1 + 12'h8, REG_WEIGHT1,
                  REG_WEIGHT1 + 12'h4, REG_WEIGHT1 + 12'h8, REG_BETA, REG_SPAN_MIN};
    for (int index = 0; index < 11; index++) begin
      expect_write(addresses[index], 32'(vectors[action + 4 + index]), 1'b0, "a staged register");
    end
  endtask

  task automatic write_commit(input int action, input logic error_expected);
    logic error;
    apb_write(REG_CTRL, 32'h1, error);
    if (error !== error_expected) begin
      fail($sformatf("commit of %0dx%0d in frame %0d ends with PSLVERR %b, expected %b", vectors[action + 4],
                     vectors[action + 5], src_frame, error, error_expected));
    end
  endtask

  task automatic commit(input int action, input logic error_expected);
    write_staged(action);
    write_commit(action, error_expected);
  endtask

  task automatic busy_poll(input int applied_frame);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_CTRL, data);
      if (data[8] === 1'b0) begin
        break;
      end
      polls++;
      if (polls > 20000) begin
        fail("CTRL.BUSY never falls");
        return;
      end
    end
    if (data !== 32'h0) begin
      fail($sformatf("CTRL reads %h", data));
    end
    if (applied_frame > 0 && (src_frame < applied_frame || (src_frame == applied_frame && !src_tuser_sent))) begin
      fail($sformatf("CTRL.BUSY falls in frame %0d before the set applies at frame %0d", src_frame, applied_frame));
    end
  endtask

  task automatic presetn_pulse(input bit access_after);
    logic [31:0] data;
    logic error;
    int waits;
    @(posedge pclk);
    #5;
    presetn = 1'b0;
    repeat (5) begin
      @(posedge pclk);
    end
    #1;
    if (access_after) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = REG_ID;
      pwdata = '0;
    end
    #2;
    presetn = 1'b1;
    if (access_after) begin
      apb_access(0, REG_ID, 32'h0, data, error, waits, 1);
      if (data !== ID_VALUE || error !== 1'b0) begin
        fail($sformatf("access in the first cycle after presetn reads %h (PSLVERR %b)", data, error));
      end
      if (waits != 2) begin
        fail($sformatf("access in the first cycle after presetn waits %0d cycles, pready rises at the third edge",
                       waits));
      end
    end
  endtask

  task automatic check_defaults(input bit after_powerup);
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h0, "CTRL");
    expect_read(REG_WIDTH, 32'd2688, "WIDTH");
    expect_read(REG_HEIGHT, 32'd1520, "HEIGHT");
    expect_read(REG_MODE, 32'd1, "MODE");
    expect_read(REG_COEF1, 32'd2048, "COEF1");
    expect_read(REG_COEF1 + 12'h4, 32'd1024, "COEF2");
    expect_read(REG_COEF1 + 12'h8, 32'd512, "COEF3");
    expect_read(REG_WEIGHT1, 32'd85, "WEIGHT1");
    expect_read(REG_WEIGHT1 + 12'h4, 32'd85, "WEIGHT2");
    expect_read(REG_WEIGHT1 + 12'h8, 32'd85, "WEIGHT3");
    expect_read(REG_BETA, 32'd64, "BETA");
    expect_read(REG_SPAN_MIN, 32'd2048, "SPAN_MIN");
    if (after_powerup) begin
      expect_read(REG_STATUS, 32'h10, "STATUS after power-up");
    end else begin
      expect_read(REG_STATUS, 32'h0, "STATUS after presetn");
    end
    expect_read(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT");
    expect_read(REG_P1, 32'h0, "P1");
    expect_read(REG_P99, 32'h0, "P99");
    expect_read(REG_GAIN, 32'h0, "GAIN");
  endtask

  task automatic powerup_checks();
    logic error;
    logic [11:0] unlisted [8];
    logic [11:0] staged [11];
    logic [31:0] masks [11];
    logic [31:0] defaults [11];
    logic [31:0] patterns [3];
    check_defaults(1);
    unlisted = '{12'h01C, 12'h02C, 12'h03C, 12'h048, 12'h04C, 12'h05C, 12'h100, 12'hFFC};
    for (int index = 0; index < 8; index++) begin
      expect_write(unlisted[index], 32'hFFFFFFFF, 1'b0, "an unlisted address");
      expect_read(unlisted[index], 32'h0, "an unlisted address");
    end
    expect_read(12'h003, ID_VALUE, "ID at byte address 3");
    expect_read(12'h012, 32'd2688, "WIDTH at byte address 0x12");
    expect_write(REG_ID, 32'h0, 1'b0, "ID");
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_write(REG_P1, 32'h12345, 1'b0, "P1");
    expect_read(REG_P1, 32'h0, "P1 after a write");
    expect_write(REG_CTRL, 32'h0, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'h0, "CTRL after writing 0");
    staged = '{REG_WIDTH, REG_HEIGHT, REG_MODE, REG_COEF1, REG_COEF1 + 12'h4, REG_COEF1 + 12'h8, REG_WEIGHT1,
               REG_WEIGHT1 + 12'h4, REG_WEIGHT1 + 12'h8, REG_BETA, REG_SPAN_MIN};
    masks = '{32'hFFF, 32'h7FF, 32'h1, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hFFFF};
    defaults = '{32'd2688, 32'd1520, 32'd1, 32'd2048, 32'd1024, 32'd512, 32'd85, 32'd85, 32'd85, 32'd64, 32'd2048};
    patterns = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A};
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int index = 0; index < 11; index++) begin
        expect_write(staged[index], patterns[pattern] ^ (32'(index) << 4), 1'b0, "a staged register");
      end
      for (int index = 0; index < 11; index++) begin
        expect_read(staged[index], (patterns[pattern] ^ (32'(index) << 4)) & masks[index],
                    $sformatf("staged register %h", staged[index]));
      end
    end
    expect_write(REG_CTRL, 32'h1, 1'b1, "CTRL with an illegal staged size");
    expect_read(REG_CTRL, 32'h0, "CTRL after a refused commit");
    for (int index = 0; index < 11; index++) begin
      expect_write(staged[index], defaults[index], 1'b0, "a staged register");
    end
    expect_write(REG_STATUS, 32'h1F, 1'b0, "STATUS");
    expect_read(REG_STATUS, 32'h0, "STATUS after clearing PIXEL_RESET");
  endtask

  task automatic rstn_poll();
    logic [31:0] data;
    realtime deadline;
    int seen_busy;
    int count;
    count = rst_release_count;
    wait (rst_release_count != count);
    deadline = rst_release_time + 8.0 * period_ns + 8.0 * PCLK_PERIOD;
    seen_busy = 0;
    forever begin
      apb_read(REG_CTRL, data);
      if (data[8] === 1'b1) begin
        seen_busy++;
      end
      if ($realtime >= deadline + PCLK_PERIOD) begin
        break;
      end
    end
    if (data !== 32'h0) begin
      fail($sformatf("CTRL reads %h %0.1f ns after rst_n is released with the sensor off", data,
                     $realtime - rst_release_time));
    end
    $display("%0t rst_n released with the sensor off: BUSY read 1 in %0d polls, 0 by %0.1f ns", $realtime,
             seen_busy, $realtime - rst_release_time);
  endtask

  task automatic presetn_at_tuser(input int frame, input int offset);
    longint edge_cycle;
    wait ((src_frame == frame - 1 && src_in_blank) || src_frame >= frame);
    edge_cycle = src_next_tuser_edge + longint'(offset);
    if (cycle >= edge_cycle) begin
      fail("presetn trial planned too late");
    end
    wait (cycle >= edge_cycle);
    #(period_ns * 0.3 + 0.37 * real'(offset & 3));
    presetn = 1'b0;
    repeat (4) begin
      @(posedge pclk);
    end
    #3;
    presetn = 1'b1;
    repeat (3) begin
      @(posedge pclk);
    end
  endtask

  task automatic run_action(input int index);
    int base;
    int frame;
    int line;
    int kind;
    int value;
    logic [31:0] data;
    base = action_base + index * ACTION_WORDS;
    frame = vectors[base] == NONE ? -1 : int'(vectors[base]);
    line = int'(vectors[base + 1]);
    kind = int'(vectors[base + 2]);
    value = int'(vectors[base + 3]);
    if (kind != ACTION_RSTN_POLL && kind != ACTION_PRESETN_TUSER && kind != ACTION_RSTN_COMMIT) begin
      wait_point(frame, line, $sformatf("action %0d", index));
    end
    case (kind)
      ACTION_COMMIT: commit(base, 1'b0);
      ACTION_COMMIT_ERROR: commit(base, 1'b1);
      ACTION_BUSY: begin
        if (frame < 0) begin
          repeat (100) begin
            @(posedge pclk);
          end
        end
        apb_read(REG_CTRL, data);
        if (data !== {23'h0, value[0], 8'h0}) begin
          fail($sformatf("CTRL reads %h in frame %0d, expected BUSY %0d", data, src_frame, value));
        end
      end
      ACTION_BUSY_POLL: busy_poll(value);
      ACTION_PRESETN: begin
        presetn_pulse(1);
        check_defaults(0);
      end
      ACTION_PRESETN_TUSER: presetn_at_tuser(frame, value >= 128 ? value - 256 : value);
      ACTION_RSTN_APB: begin
        wait (!rst_n);
        repeat (2) begin
          @(posedge pclk);
        end
        if (rst_n) begin
          fail("rst_n released before the APB check");
        end
        expect_read(REG_ID, ID_VALUE, "ID while rst_n is low");
      end
      ACTION_RSTN_POLL: rstn_poll();
      ACTION_STATUS_KEEP: begin
        logic error;
        apb_write(REG_STATUS, ~value & 32'h1F, error);
        apb_read(REG_STATUS, data);
        if ((data & value) !== value) begin
          fail($sformatf("STATUS reads %h after clearing other bits, bits %h must stay", data, value));
        end
      end
      ACTION_TRIAL_STATUS: trial_status(frame);
      ACTION_RSTN_COMMIT: rstn_commit(base);
      default: fail($sformatf("unknown action %0d", kind));
    endcase
  endtask

  task automatic status_check(input int frame);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [35:0] flags;
    logic [35:0] events;
    int          stats_index;
    int          trial;
    logic error;
    wait ((src_frame == frame && src_in_blank && cycle + 100 >= src_blank_end) || src_frame > frame);
    if (src_frame > frame) begin
      fail($sformatf("status check of frame %0d came too late", frame));
      return;
    end
    flags = field(frame, 0);
    events = field(frame, 13);
    stats_index = 15;
    if (flag(frame, FLAG_EITHER)) begin
      trial = int'(field(frame, 19));
      if (!outcome_known[trial]) begin
        fail($sformatf("frame %0d: no STATUS read during trial frame %0d", frame, trial));
        return;
      end
      if (outcome_overrun[trial]) begin
        flags = field(frame, 22);
        events = field(frame, 23);
        stats_index = 24;
      end
      if (!flags[FLAG_STATUS]) begin
        return;
      end
    end
    apb_read(REG_STATUS, status);
    apb_read(REG_FRAME_COUNT, count);
    expected = 32'(events & 36'h1F);
    mask = 32'hFFFF_FFFF;
    if (flags[FLAG_SURR_CHECK]) begin
      expected[8] = flags[FLAG_SURR];
    end else begin
      mask[8] = 1'b0;
    end
    if (flags[FLAG_STAT_CHECK]) begin
      expected[9] = flags[FLAG_STAT];
    end else begin
      mask[9] = 1'b0;
    end
    if (flags[FLAG_ENH_CHECK]) begin
      expected[10] = flags[FLAG_ENH];
    end else begin
      mask[10] = 1'b0;
    end
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("frame %0d: STATUS reads %h, expected %h (mask %h)", frame, status, expected, mask));
    end
    if (flags[FLAG_COUNT_CHECK] && count !== 32'(field(frame, 14))) begin
      fail($sformatf("frame %0d: FRAME_COUNT reads %0d, expected %0d", frame, count, field(frame, 14)));
    end
    if (flags[FLAG_STATS]) begin
      expect_read(REG_P1, sign_extend(field(frame, stats_index)), $sformatf("frame %0d P1", frame));
      expect_read(REG_P99, sign_extend(field(frame, stats_index + 1)), $sformatf("frame %0d P99", frame));
      expect_read(REG_GAIN, 32'(field(frame, stats_index + 2)), $sformatf("frame %0d GAIN", frame));
    end
    apb_write(REG_STATUS, 32'h1F, error);
  endtask

  // OVERRUN WINDOW TRIALS
  // The latest snapshot during a trial frame is the overrun's own, taken after both flags were
  // cleared, or else the previous frame's statistics with both flags set. ENHANCING is left out
  // because the overrun snapshot can meet the mode change of the previous frame.
  task automatic trial_status(input int frame);
    logic [31:0] status;
    logic [31:0] expected;
    string       outcome;
    logic error;
    apb_read(REG_STATUS, status);
    outcome_known[frame] = 1;
    outcome_overrun[frame] = status[0];
    if (status[0]) begin
      outcome = "an overrun";
      expected = 32'h001;
    end else begin
      outcome = "an enhanced frame";
      expected = 32'h300;
    end
    if ((status & 32'h31F) !== expected) begin
      fail($sformatf("trial frame %0d: STATUS reads %h, expected %h (mask 31f) for %s", frame, status, expected,
                     outcome));
    end
    apb_write(REG_STATUS, 32'h1F, error);
  endtask

  function automatic int trial_idle(input int frame);
    return hblank + int'(field(frame - 1, 9));
  endfunction

  task automatic check_trials();
    int    trial;
    string outcome;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (!flag(frame, FLAG_EITHER)) begin
        continue;
      end
      trial = int'(field(frame, 19));
      if (!outcome_known[trial]) begin
        fail($sformatf("frame %0d: trial frame %0d has no outcome", frame, trial));
      end else if (outcome_overrun[trial] && !variant_b_ok[frame]) begin
        fail($sformatf("frame %0d: trial frame %0d was an overrun, but frame %0d was not passed through", frame,
                       trial, frame));
      end else if (!outcome_overrun[trial] && !variant_a_ok[frame]) begin
        fail($sformatf("frame %0d: trial frame %0d was no overrun, but frame %0d is not the enhanced frame", frame,
                       trial, frame));
      end
      if (frame == trial && outcome_known[trial]) begin
        outcome = outcome_overrun[frame] ? "overrun" : "enhanced";
        $display("trial frame %0d, tuser at edge L+%0d after %0d idle clocks: %s", frame, trial_idle(frame) + 1,
                 trial_idle(frame), outcome);
      end
    end
  endtask

  // COMMIT WHILE rst_n IS LOW
  task automatic rstn_commit(input int action);
    wait (!rst_n);
    repeat (250) begin
      @(posedge clk);
    end
    write_staged(action);
    expect_read(REG_CTRL, 32'h0, "CTRL while rst_n is low");
    write_commit(action, 1'b0);
    expect_read(REG_CTRL, 32'h100, "CTRL after a commit while rst_n is low");
    if (rst_n) begin
      fail("rst_n released before the commit was checked");
    end
    rstn_commit_done = 1;
  endtask

  // STATUS CROSSING AFTER rst_n
  // The trials place each rst_n pulse against the two clocks by the time of their last edges,
  // so they follow +period_ns.
  realtime clk_rise;
  realtime pclk_rise;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise = $realtime;
  end

  function automatic realtime next_rise(input realtime after, input realtime last, input real period);
    realtime edge_time;
    edge_time = last;
    while (edge_time <= after) begin
      edge_time += period;
    end
    return edge_time;
  endfunction

  task automatic pulse_rst_n(input real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    rst_release_time = $realtime;
  endtask

  task automatic clear_status();
    logic error;
    apb_write(REG_STATUS, 32'h1F, error);
    expect_read(REG_STATUS, 32'h0, "STATUS before a reset trial");
  endtask

  // The request rises at clk edge 18 after release: two synchronizer edges, 15 hold-off clocks
  // and the request flop. It is taken at the third pclk edge after that, and a read whose setup
  // phase ends at edge n sees PIXEL_RESET only for n >= 4.
  task automatic read_pixel_reset(input int capture, input logic expected, input string what);
    logic [31:0] data;
    @(posedge pclk);
    repeat (capture - 3) begin
      @(posedge pclk);
    end
    apb_read(REG_STATUS, data);
    if (data[4] !== expected) begin
      fail($sformatf("%s: STATUS.PIXEL_RESET reads %b at pclk edge %0d after rst_n clk edge 18, expected %b", what,
                     data[4], capture, expected));
    end
  endtask

  // Cut-off trial: the first pulse's snapshot request is taken by the pclk side, and a pulse
  // shorter than a clk period cuts it off before the acknowledge reaches the clk side. The first
  // pulse is placed so that clk edge 3 after the second falls less than 20 - 2 * period_ns after
  // a pclk edge. A request that rose there would then be answered by the old acknowledge before
  // the pclk side could see it.
  task automatic cutoff_trial();
    realtime request_edge;
    realtime take_edge;
    realtime following;
    real     gap;
    int      tries;
    gap = PCLK_PERIOD - 2.0 * period_ns;
    tries = 0;
    forever begin
      @(posedge clk);
      #1;
      request_edge = clk_rise + 18.0 * period_ns;
      take_edge = next_rise(request_edge, pclk_rise, PCLK_PERIOD) + 2.0 * PCLK_PERIOD;
      following = next_rise(take_edge, clk_rise, period_ns);
      if (following - take_edge > gap + 0.3 && following - take_edge < 2.0 * gap - 0.3) begin
        break;
      end
      tries++;
      if (tries > 2000) begin
        fail("no clock phase found for the cut-off trial");
        return;
      end
    end
    pulse_rst_n(3.0);
    repeat (18) begin
      @(posedge clk);
    end
    repeat (3) begin
      @(posedge pclk);
    end
    if ($realtime - take_edge > 0.01 || take_edge - $realtime > 0.01) begin
      fail($sformatf("cut-off trial lost its place: take edge at %0.3f ns, planned %0.3f ns", $realtime, take_edge));
    end
    #0.5;
    pulse_rst_n(1.5);
    fork
      begin
        logic error;
        apb_write(REG_STATUS, 32'h1F, error);
      end
      begin
        repeat (18) begin
          @(posedge clk);
        end
      end
    join
    read_pixel_reset(3, 1'b0, "cut-off trial");
    repeat (4) begin
      @(posedge pclk);
    end
    expect_read(REG_STATUS, 32'h10, "STATUS after rst_n cut off a snapshot request");
  endtask

  // Release trials: a 3 ns pulse between two clk edges, placed so that a pclk edge falls between
  // clk edges 17 and 18 after release (early side) or between 18 and 19 (late side).
  task automatic release_trial(input bit late_side);
    realtime request_edge;
    realtime sample_edge;
    int tries;
    tries = 0;
    forever begin
      @(posedge clk);
      #1;
      request_edge = clk_rise + (late_side ? 18.0 : 17.0) * period_ns;
      sample_edge = next_rise(request_edge, pclk_rise, PCLK_PERIOD);
      if (sample_edge - request_edge > 0.5 && sample_edge - request_edge < period_ns - 0.5) begin
        break;
      end
      tries++;
      if (tries > 2000) begin
        fail("no clock phase found for the release trial");
        return;
      end
    end
    pulse_rst_n(3.0);
    repeat (18) begin
      @(posedge clk);
    end
    if (late_side) begin
      read_pixel_reset(4, 1'b1, "release trial, late side");
    end else begin
      read_pixel_reset(3, 1'b0, "release trial, early side");
      expect_read(REG_STATUS, 32'h10, "STATUS after the early-side release trial");
    end
  endtask

  task automatic status_reset_trials();
    clear_status();
    cutoff_trial();
    clear_status();
    release_trial(0);
    clear_status();
    release_trial(1);
    repeat (40) begin
      @(posedge pclk);
    end
  endtask

  initial begin : control
    int next_action;
    int frame_of_action;

    // Both resets start high for a few clocks of each domain, so the reset synchronizers load
    // ones from any start state and every flop then sees the reset's falling edge
    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #70.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.8;
    presetn = 1'b1;
    #57.1;
    rst_n = 1'b1;
    rst_release_time = $realtime;
    repeat (40) begin
      @(posedge pclk);
    end
    if (test_name == "powerup") begin
      powerup_checks();
    end else begin
      expect_read(REG_ID, ID_VALUE, "ID");
    end
    if (test_name == "pixel_reset") begin
      status_reset_trials();
    end
    next_action = 0;
    for (int frame = -1; frame < frame_count; frame++) begin
      while (next_action < action_count) begin
        frame_of_action = vectors[action_base + next_action * ACTION_WORDS] == NONE ? -1 :
                          int'(vectors[action_base + next_action * ACTION_WORDS]);
        if (frame_of_action != frame) begin
          break;
        end
        run_action(next_action);
        next_action++;
      end
      if (frame < 0) begin
        source_go = 1;
      end else if (flag(frame, FLAG_STATUS)) begin
        status_check(frame);
      end
    end
    wait (source_done);
    repeat (4) begin
      @(posedge pclk);
    end
    check_trials();
    for (int frame = 0; frame < frame_count; frame++) begin
      if (flag(frame, FLAG_VARIANT)) begin
        if (!variant_seen[frame]) begin
          fail($sformatf("trial frame %0d gave no enhanced beat", frame));
        end else begin
          if (variant_a_ok[frame]) begin
            $display("presetn trial frame %0d: committed set applied", frame);
          end else begin
            $display("presetn trial frame %0d: previous set kept", frame);
          end
        end
      end
    end
    finish_run();
  end

endmodule
