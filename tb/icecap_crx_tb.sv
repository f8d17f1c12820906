`timescale 1ns / 1ps

// Icecap-CRX top-level testbench, compared bit-exactly with the reference model's cases

// Folder that holds the expected soft words, one folder per case below it.
// A release whose soft words differ points it at its own folder.
`ifndef SOFT_CASES
`define SOFT_CASES "tests/cases"
`endif

module icecap_crx_tb;
  import icecap_crx_pkg::*;

  // clocks and drive timing
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 1.0;

  // bench limits
  localparam int FAIL_LIMIT = 20;
  localparam int CONFIG_SETTLE_CYCLES = 16;
  localparam int RESTART_GAP_CYCLES = 100;
  localparam int RESET_CYCLES = 16;
  localparam int RESYNC_WORDS = 16;
  localparam int RESYNC_RANGE = 4096;
  localparam int FIFO_WORDS = 260;
  localparam int CLEAR_LOSS_WORDS = 4;
  localparam int FIFO_STALL_LIMIT = 400;
  localparam int DRAIN_TIMEOUT_CYCLES = 20000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 64;
  localparam int LATENCY_SEARCH_CYCLES = 16;
  localparam int QUIET_CYCLES = 500;
  localparam int SETTLE_FEC_CYCLES = 64;
  localparam int STREAM_EDGES = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BLOCK_LENGTH = 12'h004;
  localparam logic [11:0] ADDR_COSTAS_GAIN = 12'h008;
  localparam logic [11:0] ADDR_TIMING_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_SOFT_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_DROPPED_WORDS = 12'h01C;
  localparam logic [11:0] ADDR_TUNE_WORD = 12'h020;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h024;
  localparam int SNAPSHOT_PENDING_BIT = 0;
  localparam int TRANSFER_PENDING_BIT = 1;
  localparam int STATUS_DROP_BIT = 0;
  localparam int STATUS_LOADED_BIT = 1;

  // device under test
  // The bench runs each domain on its own clock variable. In test mode the
  // three functional clock pins stay low and scan_clk carries the one clock.
  logic clk_smp = 1'b0;
  logic clk_smp_pin;
  logic rst_smp_n = 1'b1;
  logic [95:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [15:0] tune_word;
  logic tune_strobe;
  logic clk_fec = 1'b0;
  logic clk_fec_pin;
  logic rst_fec_n = 1'b1;
  logic [31:0] soft_data;
  logic soft_valid;
  logic soft_ready = 1'b0;
  logic pclk = 1'b0;
  logic pclk_pin;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_clk_pin;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign clk_smp_pin = test_mode ? 1'b0 : clk_smp;
  assign clk_fec_pin = test_mode ? 1'b0 : clk_fec;
  assign pclk_pin = test_mode ? 1'b0 : pclk;
  assign scan_clk_pin = test_mode ? clk_smp : 1'b0;

  icecap_crx dut (
    .clk_smp(clk_smp_pin),
    .rst_smp_n(rst_smp_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .tune_word(tune_word),
    .tune_strobe(tune_strobe),
    .clk_fec(clk_fec_pin),
    .rst_fec_n(rst_fec_n),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .pclk(pclk_pin),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_clk(scan_clk_pin),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  int background = 0;
  string test_name;
  string case_dir;
  string soft_dir;
  real smp_period_ns = 7.272;
  real fec_period_ns = 8.0;
  real apb_period_ns = 20.0;
  bit scan_run = 1'b0;
  int seed = 1;
  int fail_count = 0;
  bit checks_on = 1'b0;

  // clocks, with odd phase offsets, or all three on the scan clock
  real fec_rise_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period_ns)) smp_period_ns = 7.272;
    scan_run = $test$plusargs("test=scan_mode");
    if (scan_run) begin
      test_mode = 1'b1;
      smp_period_ns = SCAN_PERIOD_NS;
      fec_period_ns = SCAN_PERIOD_NS;
      apb_period_ns = SCAN_PERIOD_NS;
    end
    #1.237;
    forever begin
      clk_smp = 1'b1;
      #(smp_period_ns / 2.0);
      clk_smp = 1'b0;
      #(smp_period_ns / 2.0);
    end
  end

  // The first step waits for scan_run, which is set at time 0 above.
  initial begin
    #0.001;
    if (scan_run) #1.236;
    else #3.118;
    forever begin
      fec_rise_time = $realtime;
      clk_fec = 1'b1;
      #(fec_period_ns / 2.0);
      clk_fec = 1'b0;
      #(fec_period_ns / 2.0);
    end
  end

  initial begin
    #0.001;
    if (scan_run) #1.236;
    else #5.412;
    forever begin
      pclk = 1'b1;
      #(apb_period_ns / 2.0);
      pclk = 1'b0;
      #(apb_period_ns / 2.0);
    end
  end

  // edge counters
  longint smp_edge = 0;
  longint fec_edge = 0;

  always @(posedge clk_smp) smp_edge <= smp_edge + 1;

  always @(posedge clk_fec) fec_edge <= fec_edge + 1;

  // failure reporting
  task automatic fail(input string message);
    fail_count++;
    $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL %0d failures, run stopped", fail_count);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL run aborted");
    $finish;
  endtask

  // case files
  logic [99:0] stim[$];
  logic [19:0] tune[$];
  logic [31:0] soft_expected[$];
  longint apb_cycle[$];
  logic [11:0] apb_addr[$];
  logic [31:0] apb_data[$];
  string run_key[$];
  longint run_first[$];
  longint run_second[$];
  longint run_third[$];

  function automatic string case_file(input int segment, input string suffix);
    return $sformatf("%s/seg%0d_%s", case_dir, segment, suffix);
  endfunction

  function automatic string soft_file(input int segment);
    return $sformatf("%s/seg%0d_soft.hex", soft_dir, segment);
  endfunction

  function automatic int run_find(input string key, input int index);
    int seen = 0;
    foreach (run_key[i]) begin
      if (run_key[i] == key) begin
        if (seen == index) return i;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int run_count(input string key);
    int seen = 0;
    foreach (run_key[i]) begin
      if (run_key[i] == key) seen++;
    end
    return seen;
  endfunction

  task automatic read_run_file();
    int fd;
    int count;
    string line;
    string key;
    longint first;
    longint second;
    longint third;
    fd = $fopen({case_dir, "/run.txt"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/run.txt"});
    while ($fgets(line, fd) > 0) begin
      key = "";
      first = 0;
      second = 0;
      third = 0;
      count = $sscanf(line, "%s %d %d %d", key, first, second, third);
      if (key.len() == 0) continue;
      run_key.push_back(key);
      run_first.push_back(first);
      run_second.push_back(second);
      run_third.push_back(third);
    end
    $fclose(fd);
  endtask

  task automatic read_segment(input int segment);
    int fd;
    logic [99:0] stim_line;
    logic [19:0] tune_line;
    logic [31:0] soft_line;
    longint cycle;
    logic [11:0] addr;
    logic [31:0] data;
    stim.delete();
    tune.delete();
    soft_expected.delete();
    apb_cycle.delete();
    apb_addr.delete();
    apb_data.delete();

    fd = $fopen(case_file(segment, "stim.hex"), "r");
    if (fd == 0) abort({"cannot open ", case_file(segment, "stim.hex")});
    while ($fscanf(fd, "%h", stim_line) == 1) stim.push_back(stim_line);
    $fclose(fd);

    fd = $fopen(case_file(segment, "tune.hex"), "r");
    if (fd == 0) abort({"cannot open ", case_file(segment, "tune.hex")});
    while ($fscanf(fd, "%h", tune_line) == 1) tune.push_back(tune_line);
    $fclose(fd);

    fd = $fopen(soft_file(segment), "r");
    if (fd == 0) abort({"cannot open ", soft_file(segment)});
    while ($fscanf(fd, "%h", soft_line) == 1) soft_expected.push_back(soft_line);
    $fclose(fd);

    fd = $fopen(case_file(segment, "apb.txt"), "r");
    if (fd == 0) abort({"cannot open ", case_file(segment, "apb.txt")});
    while ($fscanf(fd, "%d %h %h", cycle, addr, data) == 3) begin
      apb_cycle.push_back(cycle);
      apb_addr.push_back(addr);
      apb_data.push_back(data);
    end
    $fclose(fd);

    if (stim.size() == 0 || stim[0][96] !== 1'b1) abort($sformatf("segment %0d does not open with a valid window", segment));
    $display("segment %0d: %0d windows, %0d tuning words, %0d soft words, %0d writes", segment, stim.size(), tune.size(), soft_expected.size(), apb_cycle.size());
  endtask

  // reset bookkeeping
  real smp_reset_time = -1.0e9;
  real fec_reset_time = -1.0e9;
  real fec_reset_fall_time = -1.0e9;

  function automatic bit near_reset();
    real quiet;
    quiet = 40.0 * fec_period_ns;
    if (!rst_smp_n || !rst_fec_n) return 1'b1;
    if ($realtime - smp_reset_time < quiet) return 1'b1;
    if ($realtime - fec_reset_time < quiet) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit near_smp_reset();
    if (!rst_smp_n) return 1'b1;
    return $realtime - smp_reset_time < 40.0 * fec_period_ns;
  endfunction

  // ADC stimulus and tuning check
  longint window0_edge = 0;
  bit datapath_idle = 1'b1;
  bit segment_live = 1'b0;
  bit latency_trial = 1'b0;
  longint latency_window = -1;
  int latency_position = 0;
  longint latency_first_diff = -1;
  longint tune_compared = 0;

  function automatic longint edge_index();
    return smp_edge - window0_edge;
  endfunction

  always @(negedge clk_smp) begin
    if (checks_on) check_tuning();
  end

  task automatic check_tuning();
    longint e;
    logic [16:0] seen;
    logic [16:0] expected;
    e = edge_index();
    seen = {tune_strobe, tune_word};
    if (datapath_idle || (segment_live && e < 6)) begin
      if (seen !== 17'd0) fail($sformatf("tuning output strobe %0d word %04h while idle (edge %0d)", seen[16], seen[15:0], e));
      return;
    end
    if (!segment_live || e - 6 >= tune.size()) return;
    expected = tune[e - 6][16:0];
    if (latency_trial && e >= latency_window) begin
      if (latency_first_diff < 0 && e - 6 < latency_window + LATENCY_SEARCH_CYCLES && seen !== expected) latency_first_diff = e;
      return;
    end
    tune_compared++;
    if (seen !== expected) fail($sformatf("tuning after edge %0d (span %0d): expected strobe %0d word %04h, seen strobe %0d word %04h", e, e - 6, expected[16], expected[15:0], seen[16], seen[15:0]));
  endtask

  function automatic logic [95:0] random_window();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  task automatic drive_idle_adc();
    adc_valid = 1'b0;
    adc_data = random_window();
  endtask

  // A window with adc_valid low carries random data, which must count as zeros.
  task automatic drive_window(input logic [99:0] line);
    adc_valid = line[96];
    if (line[96]) adc_data = line[95:0];
    else adc_data = random_window();
  endtask

  // FEC sink
  logic sampled_valid = 1'b0;
  logic [31:0] sampled_data = '0;
  bit hold_expected = 1'b0;
  logic [31:0] held_data = '0;
  logic [31:0] delivered[$];
  longint words_delivered = 0;
  longint segment_words = 0;
  longint gap_earliest = -1;
  longint gap_latest = -1;
  longint soft_index = 0;
  longint soft_extra = 0;
  bit soft_check_on = 1'b1;
  bit soft_drop_allowed = 1'b0;
  bit soft_resync = 1'b0;
  longint soft_skipped = 0;
  int soft_resync_count = 0;
  bit measuring = 1'b0;
  longint measured_words = 0;
  logic [31:0] previous_data = '0;
  longint transfer_streak = 0;

  always @(soft_valid or soft_data) begin
    if (checks_on && $realtime != fec_rise_time && $realtime != fec_reset_fall_time) begin
      fail($sformatf("soft_valid or soft_data changed %0.3f ns after a clk_fec edge", $realtime - fec_rise_time));
    end
  end

  always @(negedge clk_fec) begin
    sampled_valid = soft_valid;
    sampled_data = soft_data;
    if (checks_on) begin
      if (!rst_fec_n && soft_valid) fail("soft_valid high while rst_fec_n is asserted");
      if (hold_expected && !near_reset()) begin
        if (!soft_valid) fail("soft_valid fell without a transfer");
        else if (soft_data !== held_data) fail($sformatf("soft_data changed from %08h to %08h while soft_ready was low", held_data, soft_data));
      end

      // The output register loads only with a word, and the read side's
      // clear after a clk_smp reset may load a buffered word as it drops it.
      if (!rst_fec_n) begin
        if (soft_data !== 32'd0) fail($sformatf("soft_data is %08h while rst_fec_n is asserted", soft_data));
      end
      else if (!soft_valid && soft_data !== previous_data && !near_smp_reset()) begin
        fail($sformatf("soft_data changed from %08h to %08h with soft_valid low", previous_data, soft_data));
      end
    end
    previous_data = soft_data;
  end

  always @(posedge clk_fec) begin
    hold_expected = sampled_valid && !soft_ready;
    held_data = sampled_data;
    if (sampled_valid && soft_ready) transfer_streak++;
    else transfer_streak = 0;
    if (checks_on && sampled_valid && soft_ready) take_word(sampled_data);
  end

  task automatic take_word(input logic [31:0] word);
    words_delivered++;
    segment_words++;
    if (measuring) measured_words++;
    if (!soft_check_on) return;
    delivered.push_back(word);
    check_delivered();
  endtask

  function automatic bit resync_match(input longint start);
    for (int k = 0; k < RESYNC_WORDS; k++) begin
      if (start + k >= soft_expected.size()) return 1'b0;
      if (delivered[k] !== soft_expected[start + k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // After a drop or a FIFO clear, the words must go on as one contiguous run of
  // the expected stream. The first RESYNC_WORDS words after the gap locate it.
  task automatic check_delivered();
    logic [31:0] word;
    longint found;
    while (delivered.size() > 0) begin
      if (soft_resync) begin
        if (delivered.size() < RESYNC_WORDS) return;
        found = -1;
        for (longint j = soft_index + 1; j < soft_index + RESYNC_RANGE && found < 0; j++) begin
          if (resync_match(j)) found = j;
        end
        soft_resync = 1'b0;
        if (found < 0) begin
          fail($sformatf("soft words after word %0d match no later part of the expected stream", soft_index));
          soft_check_on = 1'b0;
          delivered.delete();
          return;
        end
        $display("soft stream resumes at expected word %0d, %0d words skipped", found, found - soft_index);

        // words equal on both sides of the gap leave its start open
        gap_latest = soft_index;
        gap_earliest = soft_index;
        while (gap_earliest > 0 && soft_expected[gap_earliest - 1] === soft_expected[gap_earliest - 1 + found - soft_index]) gap_earliest--;
        soft_skipped += found - soft_index;
        soft_resync_count++;
        soft_index = found;
      end
      word = delivered.pop_front();
      if (soft_index >= soft_expected.size()) soft_extra++;
      else if (word === soft_expected[soft_index]) soft_index++;
      else if (soft_drop_allowed) begin
        soft_drop_allowed = 1'b0;
        soft_resync = 1'b1;
        delivered.push_front(word);
      end
      else begin
        fail($sformatf("soft word %0d: expected %08h, seen %08h", soft_index, soft_expected[soft_index], word));
        soft_index++;
      end
    end
  endtask

  // soft_ready patterns
  bit ready_random = 1'b0;
  int ready_stall_max = 20;
  longint quiet_edge[$];
  longint forced_stall_cycles = 0;
  bit force_ready_high = 1'b0;
  int stall_left = 0;

  function automatic bit ready_quiet();
    longint e;
    e = edge_index();
    foreach (quiet_edge[i]) begin
      if (segment_live && e >= quiet_edge[i] - QUIET_CYCLES && e <= quiet_edge[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Stalls start with a chance of 1 in 200 per cycle, which keeps soft_ready
  // high about 80% of the time with stalls of up to 100 cycles.
  always @(posedge clk_fec) begin
    #(DRIVE_NS);
    if (force_ready_high) soft_ready = 1'b1;
    else if (forced_stall_cycles > 0) begin
      soft_ready = 1'b0;
      forced_stall_cycles--;
    end
    else if (!ready_random || ready_quiet()) begin
      soft_ready = 1'b1;
      stall_left = 0;
    end
    else if (stall_left > 0) begin
      soft_ready = 1'b0;
      stall_left--;
    end
    else if ($urandom_range(199, 0) == 0) begin
      soft_ready = 1'b0;
      stall_left = $urandom_range(ready_stall_max, 1) - 1;
    end
    else soft_ready = 1'b1;
  end

  // APB master
  bit apb_busy = 1'b0;
  real apb_release_time = -1.0e9;

  always @(negedge pclk) begin
    if (checks_on && !presetn && pready) fail("pready high while presetn is asserted");
    if (checks_on && !psel && (prdata !== 32'd0 || pslverr !== 1'b0)) fail($sformatf("prdata %08h, pslverr %0d outside a transfer", prdata, pslverr));
  end

  task automatic apb_claim();
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #(DRIVE_NS);
  endtask

  // Setup phase from the current time, access phase one pclk later, done on the
  // edge at which pready is seen high. The caller holds the bus.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : $urandom();
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;

    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) abort($sformatf("APB access to %03h never completed", addr));
    end
    if (waits > 0 && $realtime - apb_release_time > 8.0 * apb_period_ns) fail($sformatf("%0d wait states on an access to %03h", waits, addr));
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = $urandom();
    pwdata = $urandom();
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_claim();
    apb_transfer(write, addr, wdata, rdata, error);
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("pslverr on a write of %08h to %03h", data, addr));
    note_write(addr, data);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("pslverr on a read of %03h", addr));
  endtask

  // register shadow
  logic [11:0] config_addresses[$] = '{ADDR_BLOCK_LENGTH, ADDR_COSTAS_GAIN, ADDR_TIMING_GAIN, ADDR_SOFT_SHIFT};
  logic [31:0] shadow[logic [11:0]];

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_BLOCK_LENGTH: return 32'(BLOCK_LENGTH_RESET);
      ADDR_COSTAS_GAIN: return {16'd0, COSTAS_KI_RESET, COSTAS_KP_RESET};
      ADDR_TIMING_GAIN: return {16'd0, TIMING_KI_RESET, TIMING_KP_RESET};
      ADDR_SOFT_SHIFT: return 32'(SOFT_SHIFT_RESET);
      default: return 32'd0;
    endcase
  endfunction

  // BLOCK_LENGTH clamps the whole write to 64 .. 1,024
  function automatic logic [31:0] stored_value(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_BLOCK_LENGTH: begin
        if (data < 32'd64) return 32'd64;
        if (data > 32'd1024) return 32'd1024;
        return {21'd0, data[10:0]};
      end
      ADDR_COSTAS_GAIN, ADDR_TIMING_GAIN: return {16'd0, data[15:0]};
      ADDR_SOFT_SHIFT: return {29'd0, data[2:0]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow.delete();
    foreach (config_addresses[i]) shadow[config_addresses[i]] = reset_value(config_addresses[i]);
  endfunction

  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data);
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    if (shadow.exists(word_addr)) shadow[word_addr] = stored_value(word_addr, data);
  endfunction

  task automatic check_registers(input string when);
    logic [31:0] data;
    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("%s: ID reads %08h", when, data));
    foreach (config_addresses[i]) begin
      apb_read(config_addresses[i], data);
      if (data !== shadow[config_addresses[i]]) fail($sformatf("%s: register %03h reads %08h, expected %08h", when, config_addresses[i], data, shadow[config_addresses[i]]));
    end
  endtask

  task automatic poll_snapshot_bit(input int bit_index, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_SNAPSHOT, data);
      polls++;
    end while (data[bit_index] && polls < POLL_LIMIT);
    if (data[bit_index]) fail($sformatf("%s still pending after %0d reads", what, polls));
  endtask

  // configuration in force once no transfer is pending
  task automatic wait_config();
    poll_snapshot_bit(TRANSFER_PENDING_BIT, "configuration transfer");
  endtask

  // tuning values seen on the pins while a snapshot is under way
  bit tune_collect = 1'b0;
  bit tune_seen[logic [15:0]];

  always @(negedge clk_smp) begin
    if (tune_collect) tune_seen[tune_word] = 1'b1;
  end

  task automatic read_snapshot(output logic [31:0] status, output logic [31:0] dropped, output logic [31:0] tune_value);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_DROPPED_WORDS, dropped);
    apb_read(ADDR_TUNE_WORD, tune_value);
    $display("snapshot: STATUS %08h, DROPPED_WORDS %0d, TUNE_WORD %04h", status, dropped, tune_value);
  endtask

  // Status and counters come from clk_smp, so they are read after a snapshot
  // without clear, and DROPPED_WORDS counts from the last clk_smp reset.
  task automatic snapshot(output logic [31:0] status, output logic [31:0] dropped);
    logic [31:0] tune_value;
    tune_seen.delete();
    tune_collect = 1'b1;
    apb_write(ADDR_SNAPSHOT, 32'h1);
    poll_snapshot_bit(SNAPSHOT_PENDING_BIT, "snapshot");
    tune_collect = 1'b0;
    read_snapshot(status, dropped, tune_value);
    if (!status[STATUS_LOADED_BIT]) fail("STATUS shows no configuration loaded while running");
    if (tune_value[31:16] !== 16'd0 || !tune_seen.exists(tune_value[15:0])) fail($sformatf("TUNE_WORD %08h was not on the pins during the snapshot", tune_value));
  endtask

  // writes of a segment at their cycles
  task automatic replay_writes();
    foreach (apb_cycle[i]) begin
      if (apb_cycle[i] < 0) continue;
      while (!segment_live || edge_index() < apb_cycle[i]) @(negedge clk_smp);
      apb_write(apb_addr[i], apb_data[i]);
    end
  endtask

  task automatic early_writes();
    foreach (apb_cycle[i]) begin
      if (apb_cycle[i] < 0) apb_write(apb_addr[i], apb_data[i]);
    end
  endtask

  // clk_smp reset, asserted between edges after the last window has been
  // captured. A snapshot requested during the reset stays pending, and the
  // access that shows it completes on pclk alone.
  task automatic smp_reset(input bit pulse = 1'b0);
    logic [31:0] data;
    @(posedge clk_smp);
    #(DRIVE_NS);
    adc_valid = 1'b1;
    adc_data = random_window();
    if (pulse) begin
      smp_pulse();
      return;
    end
    #(0.6 * smp_period_ns - DRIVE_NS);
    rst_smp_n = 1'b0;
    smp_reset_time = $realtime;
    datapath_idle = 1'b1;
    segment_live = 1'b0;
    apb_write(ADDR_SNAPSHOT, 32'h1);
    apb_read(ADDR_SNAPSHOT, data);
    if (!data[SNAPSHOT_PENDING_BIT]) fail("a snapshot requested during rst_smp_n is not pending");
    repeat (RESET_CYCLES) begin
      @(posedge clk_smp);
      #(DRIVE_NS);
      adc_data = random_window();
    end

    // release with a valid window in the first cycle, which must be ignored
    @(posedge clk_smp);
    #(DRIVE_NS);
    rst_smp_n = 1'b1;
    smp_reset_time = $realtime;
    adc_valid = 1'b1;
    adc_data = random_window();
    @(posedge clk_smp);
    #(DRIVE_NS);
    drive_idle_adc();
    repeat (RESTART_GAP_CYCLES) @(posedge clk_smp);
  endtask

  // In test mode the reset pins bypass the synchronizers, so a pulse between
  // two clock edges must reset the domain. The valid window driven before
  // the pulse is captured on the first edge after it and must be ignored.
  task automatic smp_pulse();
    #(0.4 * smp_period_ns - DRIVE_NS);
    rst_smp_n = 1'b0;
    smp_reset_time = $realtime;
    datapath_idle = 1'b1;
    segment_live = 1'b0;
    #(0.3 * smp_period_ns);
    rst_smp_n = 1'b1;
    smp_reset_time = $realtime;
    @(posedge clk_smp);
    #(DRIVE_NS);
    drive_idle_adc();
    repeat (RESTART_GAP_CYCLES) @(posedge clk_smp);
  endtask

  // clk_fec reset, with soft_ready high throughout and in the first cycle after release
  task automatic fec_reset(input bit pulse = 1'b0);
    @(posedge clk_fec);
    force_ready_high = 1'b1;
    #(0.43 * fec_period_ns);
    fec_reset_fall_time = $realtime;
    fec_reset_time = $realtime;
    rst_fec_n = 1'b0;
    soft_drop_allowed = 1'b1;
    if (pulse) #(0.3 * fec_period_ns);
    else begin
      repeat (RESET_CYCLES) @(posedge clk_fec);
      #(DRIVE_NS);
    end
    if (soft_valid || soft_data !== 32'd0) fail($sformatf("soft_valid %0d, soft_data %08h at the end of rst_fec_n", soft_valid, soft_data));
    rst_fec_n = 1'b1;
    fec_reset_time = $realtime;
    @(negedge clk_fec);
    if (soft_valid) fail("soft_valid high in the first cycle after rst_fec_n is released");
    @(negedge clk_fec);
    if (soft_valid) fail("soft_valid high in the second cycle after rst_fec_n is released");
    force_ready_high = 1'b0;
  endtask

  // segment start: configuration, then window 0
  task automatic start_segment(input bit with_writes);
    if (with_writes) early_writes();
    wait_config();
    repeat (CONFIG_SETTLE_CYCLES) @(posedge clk_smp);
    soft_index = 0;
    soft_extra = 0;
    soft_resync = 1'b0;
    segment_words = 0;
    delivered.delete();
    tune_compared = 0;
    @(posedge clk_smp);
    #(DRIVE_NS);
    window0_edge = smp_edge + 1;
    $display("window 0 captured by clk_smp edge %0d", window0_edge);
    datapath_idle = 1'b0;
    segment_live = 1'b1;
  endtask

  // windows 0 to last - 1, then idle unless a reset follows
  task automatic play_stimulus(input longint last, input bit idle_after);
    for (longint i = 0; i < last && i < stim.size(); i++) begin
      if (i > 0) begin
        @(posedge clk_smp);
        #(DRIVE_NS);
      end
      drive_window(stim[i]);
      if (latency_trial && i == latency_window) adc_data[12 * latency_position + 11] = ~adc_data[12 * latency_position + 11];
    end
    if (idle_after) begin
      @(posedge clk_smp);
      #(DRIVE_NS);
      drive_idle_adc();
    end
  endtask

  task automatic wait_drained();
    longint start;
    start = smp_edge;
    while (edge_index() < tune.size() + 6 || (soft_check_on && (soft_index < soft_expected.size() || soft_resync))) begin
      @(posedge clk_smp);
      if (smp_edge - start > DRAIN_TIMEOUT_CYCLES) begin
        fail($sformatf("only %0d of %0d soft words arrived", soft_index, soft_expected.size()));
        return;
      end
    end
    #(DRIVE_NS);
  endtask

  task automatic report_segment(input int segment);
    $display("segment %0d: %0d tuning values and %0d soft words compared, %0d words delivered in the run", segment, tune_compared, soft_index, words_delivered);
  endtask

  // functional mode keeps scan_out at 0
  always @(negedge clk_smp) begin
    if (checks_on && !test_mode && scan_out !== 8'h00) fail($sformatf("scan_out is %02h in functional mode", scan_out));
  end

  // watchdog
  longint watchdog_edges = 0;

  always @(posedge clk_smp) begin
    if (watchdog_edges > 0 && smp_edge > watchdog_edges) abort($sformatf("watchdog expired after %0d clk_smp cycles", smp_edge));
  end

  // power-up: every domain in reset, then released one by one
  task automatic power_up();
    shadow_reset();
    drive_idle_adc();
    #1.0;
    rst_smp_n = 1'b0;
    rst_fec_n = 1'b0;
    presetn = 1'b0;
    smp_reset_time = $realtime;
    fec_reset_time = $realtime;
    fec_reset_fall_time = $realtime;
    repeat (8) @(posedge pclk);
    checks_on = 1'b1;

    @(posedge pclk);
    #(DRIVE_NS);
    presetn = 1'b1;
    apb_release_time = $realtime;
    @(posedge clk_fec);
    #(DRIVE_NS);
    rst_fec_n = 1'b1;
    fec_reset_time = $realtime;
    @(posedge clk_smp);
    #(DRIVE_NS);
    rst_smp_n = 1'b1;
    smp_reset_time = $realtime;
    check_registers("after power-up");
  endtask

  // one segment from window 0 to the end of its expected outputs
  task automatic run_segment(input int segment = 0);
    fork
      begin
        background++;
        replay_writes();
        background--;
      end
    join_none
    start_segment(1'b1);
    play_stimulus(stim.size(), 1'b1);
    wait_drained();
    wait (background == 0);
    report_segment(segment);
  endtask

  // workload: random FEC stalls, quiet before each edge of the measuring window
  task automatic run_workload();
    longint start;
    longint cycles;
    int index;
    index = run_find("measure_start", 0);
    if (index < 0) abort("run.txt gives no measure_start");
    start = run_first[index];
    index = run_find("measure_cycles", 0);
    if (index < 0) abort("run.txt gives no measure_cycles");
    cycles = run_first[index];
    ready_random = 1'b1;
    ready_stall_max = 100;
    quiet_edge.push_back(start);
    quiet_edge.push_back(start + cycles);
    fork
      begin
        background++;
        measure(start, cycles);
        background--;
      end
    join_none
    run_segment();
  endtask

  task automatic measure(input longint start, input longint cycles);
    wait (segment_live);
    while (edge_index() < start) @(negedge clk_smp);
    measured_words = 0;
    measuring = 1'b1;
    while (edge_index() < start + cycles) @(negedge clk_smp);
    measuring = 1'b0;
    $display("FIGURE symbols_per_kcycle %0d", measured_words * 8 * 1000 / cycles);
  endtask

  // latency: one restart per trial, with one Q sign bit flipped
  task automatic run_latency();
    int trials;
    int index;
    longint measured;
    longint expected;
    longint worst;
    trials = run_count("trial");
    if (trials == 0) abort("run.txt gives no trials");
    soft_check_on = 1'b0;
    worst = 0;
    for (int t = 0; t < trials; t++) begin
      index = run_find("trial", t);
      latency_window = run_first[index];
      latency_position = int'(run_second[index]);
      expected = run_third[index];
      if (latency_window + LATENCY_SEARCH_CYCLES >= stim.size()) abort($sformatf("trial window %0d too close to the end of the case", latency_window));
      if (t > 0) smp_reset();
      latency_trial = 1'b1;
      latency_first_diff = -1;
      start_segment(t == 0);
      play_stimulus(latency_window + LATENCY_SEARCH_CYCLES, 1'b1);
      repeat (8) @(posedge clk_smp);

      // End the segment before the next trial moves latency_window. The windows
      // after this trial are driven invalid, which the tuning file does not model.
      segment_live = 1'b0;
      if (latency_first_diff < 0) begin
        fail($sformatf("trial window %0d position %0d: no tuning value changed", latency_window, latency_position));
        continue;
      end
      measured = latency_first_diff - latency_window + 1;
      if (measured > worst) worst = measured;
      if (measured != expected) fail($sformatf("trial window %0d position %0d: latency %0d, model %0d", latency_window, latency_position, measured, expected));
    end
    latency_trial = 1'b0;
    $display("%0d trials", trials);
    $display("FIGURE adc_to_tuning_cycles %0d", worst);
  endtask

  // stall: one stall within the FIFO's capacity and one beyond it
  task automatic run_stall();
    fork
      begin
        background++;
        replay_writes();
        background--;
      end
      begin
        background++;
        stall_sequence();
        background--;
      end
    join_none
    start_segment(1'b1);
    play_stimulus(stim.size(), 1'b1);
    wait_drained();
    wait (background == 0);
    report_segment(0);
    if (soft_resync_count > 1) fail("the soft stream broke more than once");
  endtask

  // With soft_ready low from the start of the long stall, exactly FIFO_WORDS
  // words are accepted before the first discard.
  task automatic stall_sequence();
    logic [31:0] status;
    logic [31:0] dropped;
    longint start;
    longint cycles;
    longint dropped_before;
    longint words_before;
    int index;
    dropped_before = 0;
    for (int k = 0; k < run_count("stall"); k++) begin
      index = run_find("stall", k);
      start = run_first[index];
      cycles = run_second[index];
      while (!segment_live || edge_index() < start) @(negedge clk_smp);
      @(posedge clk_fec);
      if (cycles > FIFO_STALL_LIMIT) soft_drop_allowed = 1'b1;
      forced_stall_cycles = cycles;
      #(DRIVE_NS + 0.5);
      words_before = segment_words;
      wait (forced_stall_cycles == 0);
      repeat (SETTLE_FEC_CYCLES) @(posedge clk_fec);
      snapshot(status, dropped);
      if (cycles <= FIFO_STALL_LIMIT) begin
        if (dropped != dropped_before) fail($sformatf("stall of %0d cycles dropped %0d words", cycles, dropped - dropped_before));
        if (status[STATUS_DROP_BIT]) fail($sformatf("drop flag set after a stall of %0d cycles", cycles));
      end
      else begin
        if (dropped == dropped_before) fail($sformatf("stall of %0d cycles dropped nothing", cycles));
        if (!status[STATUS_DROP_BIT]) fail($sformatf("drop flag clear after a stall of %0d cycles", cycles));
        wait (soft_resync_count > 0 || soft_index > soft_expected.size() - RESYNC_WORDS || !soft_check_on);
        if (soft_skipped != dropped - dropped_before) fail($sformatf("%0d words missing from the soft stream, DROPPED_WORDS counted %0d", soft_skipped, dropped - dropped_before));
        if (words_before + FIFO_WORDS < gap_earliest || words_before + FIFO_WORDS > gap_latest) begin
          fail($sformatf("first discarded word is %0d to %0d, expected %0d (%0d delivered before the stall, FIFO holds %0d)", gap_earliest, gap_latest, words_before + FIFO_WORDS, words_before, FIFO_WORDS));
        end
      end
      dropped_before = dropped;
    end
  endtask

  // reset_smp: segments separated by a lone rst_smp_n
  task automatic run_reset_smp();
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] tune_value;
    int segments;
    int index;
    longint stop;
    index = run_find("segments", 0);
    segments = index < 0 ? 1 : int'(run_first[index]);
    for (int k = 0; k < segments; k++) begin
      if (k > 0) begin
        read_segment(k);
        check_registers($sformatf("before segment %0d", k));

        // the snapshot requested during the reset is served after it
        wait_config();
        poll_snapshot_bit(SNAPSHOT_PENDING_BIT, "snapshot requested during rst_smp_n");
        read_snapshot(status, dropped, tune_value);
        if (status[STATUS_DROP_BIT] || dropped != 0 || tune_value != 0) fail("status after rst_smp_n is not cleared");
      end
      stop = -1;
      for (int r = 0; r < run_count("reset"); r++) begin
        index = run_find("reset", r);
        if (run_first[index] == k) stop = run_second[index];
      end
      if (stop < 0) begin
        run_segment(k);
        continue;
      end
      fork
        begin
          background++;
          replay_writes();
          background--;
        end
      join_none
      start_segment(1'b1);
      play_stimulus(stop, 1'b0);
      wait (background == 0);
      report_segment(k);
      smp_reset();
    end
  endtask

  // reset_fec: a lone rst_fec_n in mid-traffic
  task automatic run_reset_fec();
    int index;
    index = run_find("reset_cycle", 0);
    if (index < 0) abort("run.txt gives no reset_cycle");
    fork
      begin
        background++;
        replay_writes();
        background--;
      end
      begin
        background++;
        fec_reset_sequence(run_first[index]);
        background--;
      end
    join_none
    start_segment(1'b1);
    play_stimulus(stim.size(), 1'b1);
    wait_drained();
    wait (background == 0);
    report_segment(0);
  endtask

  // The FIFO contents at the reset are lost uncounted, and words completed
  // during the clear are counted, so the gap lies between the two.
  task automatic fec_reset_sequence(input longint cycle, input bit pulse = 1'b0);
    logic [31:0] status;
    logic [31:0] dropped;
    longint index_at_reset;
    int index;

    // a stall first, so that the reset meets the FIFO streaming a backlog
    index = run_find("stall", 0);
    if (index >= 0) begin
      while (!segment_live || edge_index() < run_first[index]) @(negedge clk_smp);
      @(posedge clk_fec);
      forced_stall_cycles = run_second[index];
    end
    while (!segment_live || edge_index() < cycle) @(negedge clk_smp);
    if (index >= 0 && transfer_streak < STREAM_EDGES) begin
      fail($sformatf("only %0d words in a row before rst_fec_n, with a backlog and soft_ready high", transfer_streak));
    end
    index_at_reset = soft_index;
    fec_reset(pulse);
    repeat (SETTLE_FEC_CYCLES) @(posedge clk_fec);
    snapshot(status, dropped);
    wait (soft_resync_count > 0 || soft_index > index_at_reset + 2 * FIFO_WORDS || !soft_check_on);
    if (soft_skipped < dropped || soft_skipped > dropped + FIFO_WORDS + CLEAR_LOSS_WORDS) begin
      fail($sformatf("%0d words missing after rst_fec_n, DROPPED_WORDS counted %0d", soft_skipped, dropped));
    end
    if ((dropped != 0) != status[STATUS_DROP_BIT]) fail($sformatf("drop flag %0d with DROPPED_WORDS %0d", status[STATUS_DROP_BIT], dropped));
  endtask

  // scan_mode: every domain on scan_clk, with reset pulses shorter than a cycle
  task automatic run_scan_mode();
    int index;
    longint stop;
    index = run_find("reset", 0);
    if (index < 0) abort("run.txt gives no reset");
    stop = run_second[index];
    index = run_find("reset_cycle", 0);
    if (index < 0) abort("run.txt gives no reset_cycle");
    fork
      begin
        background++;
        replay_writes();
        background--;
      end
      begin
        background++;
        fec_reset_sequence(run_first[index], 1'b1);
        background--;
      end
    join_none
    start_segment(1'b1);
    play_stimulus(stop, 1'b0);
    wait (background == 0);
    report_segment(0);
    smp_reset(1'b1);
    read_segment(1);
    check_registers("after the rst_smp_n pulse");
    run_segment(1);
  endtask

  // reset_apb: a lone presetn inside a gap of adc_valid
  task automatic run_reset_apb();
    int index;
    index = run_find("reset_cycle", 0);
    if (index < 0) abort("run.txt gives no reset_cycle");
    fork
      begin
        background++;
        replay_writes();
        background--;
      end
      begin
        background++;
        apb_reset_sequence(run_first[index]);
        background--;
      end
    join_none
    start_segment(1'b1);
    play_stimulus(stim.size(), 1'b1);
    wait_drained();
    wait (background == 0);
    report_segment(0);
  endtask

  // A write is presented while presetn is low and must not be taken. The
  // first access after release starts in the same cycle as the release.
  task automatic apb_reset_sequence(input longint cycle);
    logic [31:0] data;
    logic error;
    longint gap_end;
    int index;
    index = run_find("gap", 0);
    gap_end = index < 0 ? cycle : run_first[index] + run_second[index];
    while (!segment_live || edge_index() < cycle) @(negedge clk_smp);
    apb_claim();
    #(0.41 * apb_period_ns);
    presetn = 1'b0;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = ADDR_COSTAS_GAIN;
    pwdata = 32'h0000_A5A5;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;
    repeat (3) @(posedge pclk);
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_NS);
    presetn = 1'b1;
    apb_release_time = $realtime;
    shadow_reset();
    fork
      begin
        repeat (2) begin
          @(negedge pclk);
          if (pready) fail("pready high in the first cycle after presetn is released");
        end
      end
    join_none
    apb_transfer(1'b0, ADDR_COSTAS_GAIN, '0, data, error);
    apb_busy = 1'b0;
    if (error) fail("pslverr on the first access after presetn");
    if (data !== reset_value(ADDR_COSTAS_GAIN)) fail($sformatf("first read after presetn gives %08h", data));
    check_registers("after presetn");
    wait_config();
    if (edge_index() >= gap_end) fail("the presetn sequence ran past the gap in adc_valid");
  endtask

  // adc_gaps: every register read and written, pslverr, a snapshot read while pending
  task automatic run_adc_gaps();
    fork
      begin
        background++;
        replay_writes();
        background--;
      end
      begin
        background++;
        register_exercise();
        background--;
      end
    join_none
    start_segment(1'b1);
    play_stimulus(stim.size(), 1'b1);
    wait_drained();
    wait (background == 0);
    report_segment(0);
    register_limits();
  endtask

  task automatic expect_unmapped(input bit write, input logic [11:0] addr);
    logic [31:0] data;
    logic error;
    apb_access(write, addr, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("no pslverr on a %s of unmapped address %03h", write ? "write" : "read", addr));
    if (!write && data !== 32'd0) fail($sformatf("read of unmapped address %03h gives %08h", addr, data));
  endtask

  task automatic register_exercise();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] tune_value;
    logic [31:0] previous[3];
    logic [11:0] read_only[3] = '{ADDR_STATUS, ADDR_DROPPED_WORDS, ADDR_TUNE_WORD};
    while (!segment_live || edge_index() < 1000) @(negedge clk_smp);

    // unmapped addresses
    expect_unmapped(1'b1, ADDR_UNMAPPED);
    expect_unmapped(1'b0, ADDR_UNMAPPED);
    expect_unmapped(1'b0, 12'hFFC);

    // read-only registers ignore writes, and paddr[1:0] are ignored
    apb_write(ADDR_ID, 32'h0);
    apb_read(ADDR_ID | 12'h003, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h after a write", data));
    foreach (read_only[i]) apb_read(read_only[i], previous[i]);
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF);
    foreach (read_only[i]) begin
      apb_read(read_only[i], data);
      if (data !== previous[i]) fail($sformatf("read-only register %03h changed from %08h to %08h", read_only[i], previous[i], data));
    end

    // every configuration register written with the value it holds
    foreach (config_addresses[i]) apb_write(config_addresses[i], shadow[config_addresses[i]]);
    check_registers("after rewriting");

    // snapshot read while pending, and a second request ignored
    tune_seen.delete();
    tune_collect = 1'b1;
    apb_write(ADDR_SNAPSHOT, 32'h1);
    apb_read(ADDR_SNAPSHOT, data);
    if (!data[SNAPSHOT_PENDING_BIT]) fail($sformatf("SNAPSHOT reads %08h right after a request", data));
    apb_write(ADDR_SNAPSHOT, 32'h3);
    poll_snapshot_bit(SNAPSHOT_PENDING_BIT, "snapshot");
    tune_collect = 1'b0;
    read_snapshot(status, dropped, tune_value);
    if (dropped != 0 || status[STATUS_DROP_BIT]) fail($sformatf("words dropped without a stall: STATUS %08h, DROPPED_WORDS %0d", status, dropped));
    if (!status[STATUS_LOADED_BIT]) fail("STATUS shows no configuration loaded while running");
    if (!tune_seen.exists(tune_value[15:0])) fail($sformatf("TUNE_WORD %08h was not on the pins during the snapshot", tune_value));
  endtask

  // field limits, once the compared stream has ended
  task automatic register_limits();
    logic [31:0] values[7] = '{32'd63, 32'h8000_0100, 32'd1025, 32'd64, 32'd1024, 32'd0, 32'd777};
    logic [31:0] data;
    foreach (values[i]) begin
      apb_write(ADDR_BLOCK_LENGTH, values[i]);
      apb_read(ADDR_BLOCK_LENGTH, data);
      if (data !== shadow[ADDR_BLOCK_LENGTH]) fail($sformatf("BLOCK_LENGTH written %08h reads %08h, expected %08h", values[i], data, shadow[ADDR_BLOCK_LENGTH]));
    end
    apb_write(ADDR_COSTAS_GAIN, 32'hFFFF_FFFF);
    apb_write(ADDR_TIMING_GAIN, 32'h1234_5678);
    apb_write(ADDR_SOFT_SHIFT, 32'hFFFF_FFFF);
    wait_config();
  endtask

  task automatic finish_run();
    check_registers("at the end");
    if (soft_extra > 0) $display("%0d soft words arrived after the expected stream ended", soft_extra);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask

  initial begin
    longint windows;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case_dir = {"tests/cases/", test_name};
    soft_dir = {`SOFT_CASES, "/", test_name};
    $display("run %s, clk_smp period %0.3f ns, soft words from %s", test_name, smp_period_ns, soft_dir);
    read_run_file();
    read_segment(0);
    windows = stim.size() * (run_count("trial") + 1) * (run_count("reset") + 1);
    watchdog_edges = 2 * windows + 40000;
    power_up();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "stall": run_stall();
      "reset_smp": run_reset_smp();
      "reset_fec": run_reset_fec();
      "reset_apb": run_reset_apb();
      "adc_gaps": run_adc_gaps();
      "scan_mode": run_scan_mode();
      "offset_fast", "offset_slow", "block_change", "phase_drift": begin
        ready_random = 1'b1;
        ready_stall_max = 20;
        run_segment();
      end
      default: abort({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
