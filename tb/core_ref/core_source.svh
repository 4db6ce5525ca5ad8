// Case loading and frame stimulus shared by the core reference testbenches

  localparam int PIXELS = ROWS * COLS;
  localparam int GROUPS = PIXELS / 4;
  localparam int MAX_FRAMES = 8;
  localparam int SEQ_FULL = 100;
  localparam int SEQ_CUT = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string case_dir;
  string test_name;
  int    frames;
  int    stall_mode;
  int    abort_mode;
  int    seed;
  int    case_rows;
  int    case_cols;
  int    frame_spacing = 0;
  bit    failed = 1'b0;

  core_cfg_t cfg;
  logic [$bits(core_cfg_t)-1:0] cfg_word [1];
  logic [11:0] pixel_load [PIXELS];
  logic [9:0]  pixels [MAX_FRAMES][PIXELS];

  logic        in_valid = 1'b0;
  core_group_t in_data = '0;
  logic        in_reset = 1'b0;
  logic        in_ready;

  int cut_frames = 0;
  int bubbles = 0;
  bit source_done = 1'b0;
  bit accepted_any = 1'b0;

  task automatic fail(string reason);
    if (!failed) $display("FAIL %s: %s", test_name, reason);
    failed = 1'b1;
    $fatal(1);
  endtask

  function automatic frame_hdr_t header_for(int seq);
    frame_hdr_t hdr;
    hdr.seq = 32'(seq);
    hdr.gaps = 16'(seq * 3);
    hdr.mode = MODE_LIVE;
    hdr.slot = 9'(seq);
    hdr.flags = 5'(seq);
    return hdr;
  endfunction

  // xorshift so that runs repeat from the seed
  int unsigned random_state;
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string test_label(string unit);
    string label = unit;
    int start = 0;
    for (int i = 0; i < case_dir.len(); i++) if (case_dir[i] == "/") start = i + 1;
    if (stall_mode != 0) label = {label, "_stall"};
    if (abort_mode != 0) label = {label, "_abort"};
    return {label, ":", case_dir.substr(start, case_dir.len() - 1)};
  endfunction

  task automatic load_case();
    int fd;
    if (!$value$plusargs("case=%s", case_dir)) fail("no +case=<folder>");
    if (!$value$plusargs("frames=%d", frames)) fail("no +frames=<count>");
    if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 0;
    if (!$value$plusargs("abort=%d", abort_mode)) abort_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) * 32'h9E3779B9 + 1;
    if (frames < 1 || frames > MAX_FRAMES) fail($sformatf("frame count %0d", frames));
    if (!$value$plusargs("rows=%d", case_rows) || !$value$plusargs("cols=%d", case_cols))
      fail("no +rows=<n> +cols=<n> from the case");
    if (case_rows != ROWS || case_cols != COLS)
      fail($sformatf("case is %0d x %0d, testbench built for %0d x %0d", case_rows, case_cols, ROWS, COLS));

    fd = $fopen({case_dir, "/cfg.hex"}, "r");
    if (fd == 0) fail({"missing ", case_dir, "/cfg.hex"});
    $fclose(fd);
    $readmemh({case_dir, "/cfg.hex"}, cfg_word);
    cfg = core_cfg_t'(cfg_word[0]);

    for (int f = 0; f < frames; f++) begin
      string name = $sformatf("%s/frame_%0d.hex", case_dir, f);
      fd = $fopen(name, "r");
      if (fd == 0) fail({"missing ", name});
      $fclose(fd);
      // preset out of range, so that a short file shows
      foreach (pixel_load[i]) pixel_load[i] = '1;
      $readmemh(name, pixel_load);
      for (int p = 0; p < PIXELS; p++) begin
        if (pixel_load[p] > 12'd1023) fail({"bad or missing pixel in ", name});
        pixels[f][p] = pixel_load[p][9:0];
      end
    end
  endtask

  // One group, held until accepted. Inputs change and outputs are sampled on the
  // falling edge, so the testbench never races the rising edge that the core uses.
  task automatic send_group(int f, int g, int seq, bit flush);
    core_group_t group;
    group = '0;
    group.hdr = header_for(seq);
    group.sof = (g == 0);
    group.eof = (g == GROUPS - 1);
    group.flush = flush && group.eof;
    for (int j = 0; j < 4; j++) group.pixels[10*j +: 10] = pixels[f][4*g + j];

    if (stall_mode != 0 && next_random() % 4 == 0) begin
      in_valid = 1'b0;
      repeat (1 + next_random() % 3) @(negedge clk);
    end
    in_data = group;
    in_valid = 1'b1;
    while (!in_ready) begin
      if (stall_mode == 0 && abort_mode == 0 && accepted_any) bubbles++;
      @(negedge clk);
    end
    @(negedge clk);
    accepted_any = 1'b1;
    in_valid = 1'b0;
  endtask

  // frame f, or its first groups only when cut is nonzero
  task automatic send_frame(int f, int seq, int cut, bit flush);
    int count = (cut != 0) ? cut : GROUPS;
    for (int g = 0; g < count; g++) send_group(f, g, seq, flush);
  endtask

  task automatic run_source();
    for (int f = 0; f < frames; f++) begin
      bit flush = (f == frames - 1) || (stall_mode != 0 && next_random() % 2 == 0);

      // odd frames are preceded by a copy cut off half-way, by in_reset or by the next sof
      if (abort_mode != 0 && f % 2 == 1) begin
        int cut = (ROWS / 2) * (COLS / 4) + 5;
        send_frame(f, SEQ_CUT + f, cut, 1'b0);
        cut_frames++;
        if ((f / 2) % 2 == 0) begin
          in_reset = 1'b1;
          repeat (4) @(negedge clk);
          in_reset = 1'b0;
          repeat (2) @(negedge clk);
        end
      end

      send_frame(f, SEQ_FULL + f, 0, flush);
      if (f < frames - 1)
        repeat (frame_spacing) @(negedge clk);
    end
    source_done = 1'b1;
  endtask
