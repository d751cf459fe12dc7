`timescale 1ns/1ps

module chert_epr_netlist_tb;

  // CLOCKS AND RESETS
  // The functional clocks stay low in the scan run, which shifts on tck alone.
  logic core_clk = 0;
  logic link_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic trst_n = 0;
  bit   functional_clocks = 0;

  localparam real TCK_NS = 40.0;

  always #4.0 core_clk = functional_clocks & ~core_clk;
  always #4.0 link_clk = functional_clocks & ~link_clk;
  always #(TCK_NS / 2) tck = ~tck;

  // PORTS
  logic        ph_rx_valid = 0;
  logic        ph_rx_ready;
  logic [31:0] ph_rx_data = 0;
  logic [3:0]  ph_rx_ep = 0;
  logic        ph_rx_first = 0;
  logic        ph_rx_last = 0;
  logic [2:0]  ph_rx_bytes = 0;
  logic        ph_rx_abort = 0;
  logic        ph_tx_valid;
  logic        ph_tx_ready = 1;
  logic [31:0] ph_tx_data;
  logic [3:0]  ph_tx_ep;
  logic        ph_tx_first;
  logic        ph_tx_last;
  logic [2:0]  ph_tx_bytes;
  logic        ph_tx_abort;
  logic [15:0] ph_out_ready;
  logic [15:0] ph_in_ready;
  logic        ph_in_req_valid = 0;
  logic        ph_in_req_ready;
  logic [3:0]  ph_in_req_ep = 0;
  logic        ph_nrdy_valid = 0;
  logic [3:0]  ph_nrdy_ep = 0;
  logic        ph_nrdy_in = 0;
  logic        ph_erdy_valid;
  logic        ph_erdy_ready = 1;
  logic [3:0]  ph_erdy_ep;
  logic        ph_erdy_in;
  logic        hu_rx_valid = 0;
  logic        hu_rx_ready;
  logic [31:0] hu_rx_data = 0;
  logic [3:0]  hu_rx_ep = 0;
  logic        hu_rx_first = 0;
  logic        hu_rx_last = 0;
  logic [2:0]  hu_rx_bytes = 0;
  logic        hu_rx_abort = 0;
  logic        hu_tx_valid;
  logic        hu_tx_ready = 1;
  logic [31:0] hu_tx_data;
  logic [3:0]  hu_tx_ep;
  logic        hu_tx_first;
  logic        hu_tx_last;
  logic [2:0]  hu_tx_bytes;
  logic        hu_tx_abort;
  logic [15:0] hu_out_ready;
  logic [15:0] hu_in_ready;
  logic        hu_in_req_valid = 0;
  logic        hu_in_req_ready;
  logic [3:0]  hu_in_req_ep = 0;
  logic        hu_nrdy_valid = 0;
  logic [3:0]  hu_nrdy_ep = 0;
  logic        hu_nrdy_in = 0;
  logic        hu_erdy_valid;
  logic        hu_erdy_ready = 1;
  logic [3:0]  hu_erdy_ep;
  logic        hu_erdy_in;
  logic [3:0]  po_claim_ph = 0;
  logic [3:0]  po_claim_hu = 0;
  logic [3:0]  po_owner_hu;
  logic [3:0]  po_settled;
  logic [3:0]  po_disc_req;
  logic [3:0]  po_disc_ack = 0;
  logic        tms = 1;
  logic        tdi = 0;
  logic        tdo;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  chert_epr dut (.*);

  // TAP
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'h4;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h5;
  localparam logic [3:0] INSTR_TEST_MODE = 4'h6;

  int errors = 0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // A scan starts and ends in Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data,
                          output logic [31:0] captured);
    logic value;
    captured = '0;
    tap_step(1, 0, value);
    if (instruction)
      tap_step(1, 0, value);
    tap_step(0, 0, value);
    tap_step(0, 0, value);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], value);
      captured[i] = value;
    end
    tap_step(1, 0, value);
    tap_step(0, 0, value);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1, 4, code, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("TAP: Capture-IR loaded %b, expected 0001", captured[3:0]);
      errors++;
    end
  endtask

  task automatic tap_idle();
    logic value;
    tap_step(0, 0, value);
  endtask

  // The TAP stays in Test-Logic-Reset for two rising edges of tck after trst_n
  // rises. tms is held at 1 through the third edge as well, because where
  // trst_n rises within the cycle can move the release by one edge.
  task automatic tap_release();
    tms = 1;
    trst_n = 1;
    repeat (3) @(posedge tck);
  endtask

  // SCAN SHIFT
  // The chains are filled with 0 for fill_cycles, then the flush pattern enters every chain for
  // shift_cycles, with scan_out sampled before each rising edge. After load_cycles of the pattern the
  // chain watch reports every element, which is the pattern as loaded. The script predicts both from the
  // chain description.
  event chains_loaded;

  task automatic run_scan_shift();
    int fill_cycles;
    int load_cycles;
    int cycles;
    string pattern;
    logic [31:0] captured;
    logic [15:0] applied [];
    logic [15:0] seen [];
    string line;
    if (!$value$plusargs("fill_cycles=%d", fill_cycles))
      fill_cycles = 1200;
    if (!$value$plusargs("load_cycles=%d", load_cycles))
      load_cycles = 1200;
    if (!$value$plusargs("shift_cycles=%d", cycles))
      cycles = 2400;
    if (!$value$plusargs("pattern=%s", pattern))
      pattern = "0011";
    applied = new[cycles];
    seen = new[cycles];

    repeat (4) @(negedge tck);
    tap_release();
    tap_idle();
    tap_instruction(INSTR_TEST_MODE);
    tap_scan(0, 1, 32'h1, captured);
    tap_scan(0, 1, 32'h1, captured);
    if (captured[0] !== 1'b1) begin
      $display("TAP: TEST_MODE reads %b after the write", captured[0]);
      errors++;
    end
    // The tester may hold link_rst_n low through the shift, which scan mode must ignore.
    repeat (2) @(negedge tck);
    core_rst_n = 1;
    link_rst_n = 0;
    repeat (2) @(negedge tck);

    scan_en = 1;
    scan_in = '0;
    repeat (fill_cycles) @(negedge tck);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tck);
      seen[cycle] = scan_out;
      // The watch reads latches that open on this edge, so it waits for them to settle.
      if (cycle == load_cycles) begin
        #1;
        -> chains_loaded;
        #1;
      end
      applied[cycle] = {16{pattern[cycle % pattern.len()] == "1"}};
      scan_in = applied[cycle];
    end
    @(negedge tck);
    scan_en = 0;

    for (int chain = 0; chain < 16; chain++) begin
      line = "";
      foreach (applied[cycle])
        line = {line, applied[cycle][chain] ? "1" : "0"};
      $display("SCAN_IN %0d %s", chain, line);
      line = "";
      foreach (seen[cycle])
        line = {line, $sformatf("%b", seen[cycle][chain])};
      $display("SCAN_OUT %0d %s", chain, line);
    end
    $display("SCAN_DONE fill %0d load %0d cycles %0d tap_errors %0d", fill_cycles, load_cycles, cycles, errors);
  endtask

  // MBIST
  // Status bit 0 is busy, bit 1 done and bits 18:2 the fail flags. The groups plusarg takes MBIST_CTRL
  // bits 3:1 (C, B, A). The fault plusarg names a macro's unit, whose read data then has one bit stuck
  // at fault_level through the bench's fault probes.
  // A run with a VCD file ends with the dump window, whose activity is the load of a power analysis.
  event report_macros;
  string vcd_file;
  int vcd_delay;
  int vcd_cycles;

  task automatic inject_fault();
    string fault_site;
    int fault_level;
    if ($value$plusargs("fault=%s", fault_site)) begin
      if (!$value$plusargs("fault_level=%d", fault_level))
        fault_level = 0;
      epr_sram_fault_pkg::inject(fault_site, 1'(fault_level));
      $display("FAULT %s stuck at %0d", fault_site, fault_level);
    end
  endtask

  task automatic run_mbist();
    int groups;
    int limit;
    int cycles;
    real started;
    logic [31:0] captured;
    logic [31:0] status;
    if (!$value$plusargs("groups=%h", groups))
      groups = 3'b111;
    if (!$value$plusargs("limit=%d", limit))
      limit = 20000;
    inject_fault();

    functional_clocks = 1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    link_rst_n = 1;
    fork
      tap_release();
      repeat (40) @(negedge core_clk);
    join
    tap_idle();

    tap_instruction(INSTR_MBIST_CTRL);
    tap_scan(0, 4, {groups[2:0], 1'b1}, captured);
    started = $realtime;
    if (vcd_file != "")
      fork
        dump_window();
      join_none
    tap_instruction(INSTR_MBIST_STATUS);
    do begin
      tap_scan(0, 19, 32'h0, status);
      cycles = int'(($realtime - started) / 8.0);
    end while (status[1] !== 1'b1 && cycles < limit);

    $display("MBIST_STATUS busy %b done %b fail %05h cycles %0d groups %03b tap_errors %0d",
             status[0], status[1], status[18:2], cycles, groups[2:0], errors);
    -> report_macros;
    #1;
  endtask

  task automatic dump_window();
    repeat (vcd_delay) @(posedge core_clk);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    repeat (vcd_cycles) @(posedge core_clk);
    $dumpflush;
    $display("VCD %s from %0.1f ns, %0d core cycles", vcd_file, $realtime - vcd_cycles * 8.0, vcd_cycles);
    $finish;
  endtask

  // SVF PLAYER
  // Plays the SVF files of the svf plusarg in turn, separated by commas. The word core_reset in the list
  // pulses both functional resets instead. The player knows the statements that the test program uses,
  // with Test-Logic-Reset and Run-Test/Idle as the only stable states, and reports anything else as an
  // error. Every TDO compare is reported, a mismatch with its file and line.
  localparam int SVF_BITS = 1024;
  typedef logic [SVF_BITS-1:0] svf_vector;

  typedef struct {
    int        length;
    svf_vector tdi;
    svf_vector mask;
    svf_vector smask;
  } svf_scan_t;

  string     svf_state = "RESET";
  string     svf_end_ir = "IDLE";
  string     svf_end_dr = "IDLE";
  string     svf_run_state = "IDLE";
  svf_scan_t svf_ir = '{length: -1, default: '0};
  svf_scan_t svf_dr = '{length: -1, default: '0};
  int        svf_compares = 0;
  int        svf_mismatches = 0;
  int        svf_errors = 0;

  function automatic void svf_split(string text, ref string statements[$], ref int lines[$]);
    string current = "";
    int line = 1;
    int start = 0;
    bit comment = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c == "\n") begin
        line++;
        comment = 0;
        current = {current, " "};
      end else if (comment) begin
      end else if (c == "!" || (c == "/" && i + 1 < text.len() && text[i + 1] == "/")) begin
        comment = 1;
      end else if (c == ";") begin
        statements.push_back(current);
        lines.push_back(start);
        current = "";
        start = 0;
      end else begin
        if (start == 0 && c != " " && c != "\t" && c != "\r")
          start = line;
        current = {current, string'(c)};
      end
    end
    if (start != 0) begin
      statements.push_back({current, " <no semicolon>"});
      lines.push_back(start);
    end
  endfunction

  // A parenthesised value becomes one word that keeps its opening parenthesis.
  function automatic void svf_words(string statement, ref string words[$]);
    string word = "";
    bit grouped = 0;
    words = {};
    for (int i = 0; i < statement.len(); i++) begin
      byte c = statement[i];
      bit space = (c == " " || c == "\t" || c == "\r");
      if (grouped) begin
        if (c == ")") begin
          words.push_back(word);
          word = "";
          grouped = 0;
        end else if (!space)
          word = {word, string'(c)};
      end else if (c == "(") begin
        if (word != "")
          words.push_back(word.toupper());
        word = "(";
        grouped = 1;
      end else if (space) begin
        if (word != "")
          words.push_back(word.toupper());
        word = "";
      end else
        word = {word, string'(c)};
    end
    if (word != "")
      words.push_back(grouped ? {word, " <open>"} : word.toupper());
  endfunction

  function automatic bit svf_hex(string word, int length, output svf_vector value);
    value = '0;
    if (word.len() < 2 || word[0] != "(" || word.len() - 1 > SVF_BITS / 4)
      return 0;
    for (int i = 1; i < word.len(); i++) begin
      byte c = word[i];
      int digit;
      if (c >= "0" && c <= "9")
        digit = c - "0";
      else if (c >= "A" && c <= "F")
        digit = c - "A" + 10;
      else if (c >= "a" && c <= "f")
        digit = c - "a" + 10;
      else
        return 0;
      value = (value << 4) | svf_vector'(digit);
    end
    return length >= SVF_BITS || (value >> length) == '0;
  endfunction

  function automatic string svf_text(svf_vector value, int length);
    string text = "";
    for (int digit = (length + 3) / 4 - 1; digit >= 0; digit--) begin
      logic [3:0] nibble = value[digit * 4 +: 4];
      text = {text, $isunknown(nibble) ? "X" : $sformatf("%h", nibble)};
    end
    return text.toupper();
  endfunction

  function automatic svf_vector svf_ones(int length);
    return length >= SVF_BITS ? '1 : (svf_vector'(1) << length) - 1;
  endfunction

  function automatic bit svf_stable(string state);
    return state == "RESET" || state == "IDLE";
  endfunction

  task automatic svf_goto(string target);
    logic value;
    if (svf_state == "RESET" && target == "IDLE")
      tap_step(0, 0, value);
    else if (svf_state == "IDLE" && target == "RESET")
      repeat (3) tap_step(1, 0, value);
    svf_state = target;
  endtask

  // From a stable state to Shift, the bits, then through Exit1 to the end state.
  task automatic svf_shift(bit instruction, int length, svf_vector tdi_bits, string target,
                           output svf_vector tdo_bits);
    logic value;
    tdo_bits = '0;
    svf_goto("IDLE");
    tap_step(1, 0, value);
    if (instruction)
      tap_step(1, 0, value);
    tap_step(0, 0, value);
    tap_step(0, 0, value);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, tdi_bits[i], value);
      tdo_bits[i] = value;
    end
    tap_step(1, 0, value);
    if (target == "IDLE")
      tap_step(0, 0, value);
    else
      repeat (3) tap_step(1, 0, value);
    svf_state = target;
  endtask

  task automatic svf_scan(string where, string words[$], ref svf_scan_t scan, input bit instruction,
                          input string target);
    int length;
    svf_vector value;
    svf_vector expected;
    svf_vector captured;
    bit compare = 0;
    bit have_tdi = 0;
    if (words.size() < 2 || words.size() % 2 != 0 || $sscanf(words[1], "%d", length) != 1 || length < 1
        || length > SVF_BITS) begin
      $display("SVF_ERROR %s: %s needs a length of 1 to %0d and value pairs", where, words[0], SVF_BITS);
      svf_errors++;
      return;
    end
    if (length != scan.length) begin
      scan.length = length;
      scan.mask = svf_ones(length);
      scan.smask = svf_ones(length);
    end else
      have_tdi = 1;
    for (int i = 2; i < words.size(); i += 2) begin
      if (!svf_hex(words[i + 1], length, value)) begin
        $display("SVF_ERROR %s: %s %s is no value of %0d bits", where, words[i], words[i + 1], length);
        svf_errors++;
        return;
      end
      case (words[i])
        "TDI": begin
          scan.tdi = value;
          have_tdi = 1;
        end
        "TDO": begin
          expected = value;
          compare = 1;
        end
        "MASK": scan.mask = value;
        "SMASK": scan.smask = value;
        default: begin
          $display("SVF_ERROR %s: unknown field %s", where, words[i]);
          svf_errors++;
          return;
        end
      endcase
    end
    if (!have_tdi) begin
      $display("SVF_ERROR %s: a new length needs TDI", where);
      svf_errors++;
      return;
    end
    svf_shift(instruction, length, scan.tdi, target, captured);
    if (compare) begin
      svf_compares++;
      if (((captured ^ expected) & scan.mask) !== '0) begin
        svf_mismatches++;
        $display("SVF_MISMATCH %s: %s %0d expected %s got %s mask %s", where, words[0], length,
                 svf_text(expected, length), svf_text(captured, length), svf_text(scan.mask, length));
      end else
        $display("SVF_MATCH %s: %s %0d %s", where, words[0], length, svf_text(captured & scan.mask, length));
    end
  endtask

  task automatic svf_runtest(string where, string words[$]);
    int index = 1;
    int count = 0;
    real seconds = 0.0;
    string run_state = svf_run_state;
    string end_state;
    logic value;
    if (index < words.size() && svf_stable(words[index])) begin
      run_state = words[index];
      index++;
    end
    end_state = run_state;
    if (index + 1 < words.size() && words[index + 1] == "TCK") begin
      void'($sscanf(words[index], "%d", count));
      index += 2;
    end
    if (index + 1 < words.size() && words[index + 1] == "SEC") begin
      void'($sscanf(words[index], "%f", seconds));
      index += 2;
    end
    if (index + 2 < words.size() && words[index] == "MAXIMUM" && words[index + 2] == "SEC")
      index += 3;
    if (index + 1 < words.size() && words[index] == "ENDSTATE" && svf_stable(words[index + 1])) begin
      end_state = words[index + 1];
      index += 2;
    end
    if (index != words.size() || (count == 0 && seconds == 0.0)) begin
      $display("SVF_ERROR %s: RUNTEST form not played", where);
      svf_errors++;
      return;
    end
    // The state is held for the count or the time, whichever is longer.
    if (seconds * 1e9 / TCK_NS > count)
      count = int'($ceil(seconds * 1e9 / TCK_NS));
    svf_run_state = run_state;
    svf_goto(run_state);
    repeat (count) tap_step(run_state == "RESET", 0, value);
    svf_goto(end_state);
    $display("SVF_RUNTEST %s: %0d tck cycles in %s", where, count, run_state);
  endtask

  task automatic svf_statement(string where, string words[$]);
    int length;
    case (words[0])
      "SIR": svf_scan(where, words, svf_ir, 1, svf_end_ir);
      "SDR": svf_scan(where, words, svf_dr, 0, svf_end_dr);
      "RUNTEST": svf_runtest(where, words);
      "STATE":
        if (words.size() == 2 && svf_stable(words[1]))
          svf_goto(words[1]);
        else begin
          $display("SVF_ERROR %s: STATE path not played", where);
          svf_errors++;
        end
      "ENDIR", "ENDDR":
        if (words.size() == 2 && svf_stable(words[1])) begin
          if (words[0] == "ENDIR")
            svf_end_ir = words[1];
          else
            svf_end_dr = words[1];
        end else begin
          $display("SVF_ERROR %s: %s state not played", where, words[0]);
          svf_errors++;
        end
      "TRST":
        if (words.size() == 2 && (words[1] == "ON" || words[1] == "OFF")) begin
          @(negedge tck);
          trst_n = (words[1] == "OFF");
          if (words[1] == "ON")
            svf_state = "RESET";
        end else begin
          $display("SVF_ERROR %s: TRST mode not played", where);
          svf_errors++;
        end
      "HDR", "HIR", "TDR", "TIR":
        if (words.size() != 2 || $sscanf(words[1], "%d", length) != 1 || length != 0) begin
          $display("SVF_ERROR %s: %s of other devices not played", where, words[0]);
          svf_errors++;
        end
      // The bench runs tck at its own rate, so the frequency is only shown.
      "FREQUENCY": $display("SVF_FREQUENCY %s: %s", where, words.size() > 1 ? words[1] : "full speed");
      default: begin
        $display("SVF_ERROR %s: statement %s not played", where, words[0]);
        svf_errors++;
      end
    endcase
  endtask

  task automatic svf_play(string path);
    int file;
    int c;
    string text = "";
    string statements[$];
    int lines[$];
    string words[$];
    int compares = svf_compares;
    int mismatches = svf_mismatches;
    int errors_before = svf_errors;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SVF_ERROR %s: cannot be opened", path);
      svf_errors++;
      return;
    end
    while ((c = $fgetc(file)) != -1)
      text = {text, string'(byte'(c))};
    $fclose(file);
    svf_split(text, statements, lines);
    foreach (statements[i]) begin
      svf_words(statements[i], words);
      if (words.size() > 0)
        svf_statement($sformatf("%s:%0d", path, lines[i]), words);
    end
    $display("SVF_FILE %s statements %0d compares %0d mismatches %0d errors %0d", path, statements.size(),
             svf_compares - compares, svf_mismatches - mismatches, svf_errors - errors_before);
  endtask

  task automatic run_svf();
    string list;
    string item;
    int files = 0;
    if (!$value$plusargs("svf=%s", list)) begin
      $display("SVF_ERROR no svf plusarg");
      svf_errors++;
      list = "";
    end
    inject_fault();

    functional_clocks = 1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1;
    link_rst_n = 1;
    repeat (40) @(negedge core_clk);

    list = {list, ","};
    item = "";
    foreach (list[i])
      if (list[i] != ",")
        item = {item, string'(list[i])};
      else if (item != "") begin
        if (item == "core_reset") begin
          @(negedge tck);
          core_rst_n = 0;
          link_rst_n = 0;
          repeat (4) @(negedge tck);
          core_rst_n = 1;
          link_rst_n = 1;
          repeat (4) @(negedge tck);
          $display("SVF_CORE_RESET");
        end else begin
          svf_play(item);
          files++;
        end
        item = "";
      end
    $display("SVF_DONE files %0d compares %0d mismatches %0d errors %0d", files, svf_compares, svf_mismatches,
             svf_errors);
  endtask

  // RUN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "scan_shift";
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "";
    if (!$value$plusargs("vcd_delay=%d", vcd_delay))
      vcd_delay = 200;
    if (!$value$plusargs("vcd_cycles=%d", vcd_cycles))
      vcd_cycles = 2000;
    case (test)
      "scan_shift": run_scan_shift();
      "mbist": run_mbist();
      "svf": run_svf();
      default: $display("unknown test %s", test);
    endcase
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog: the run did not finish");
    $finish;
  end

endmodule

// MACRO WATCH
// Bound into every SRAM macro, it notes whether A_BIST_EN rose from 0 and counts the BIST accesses. Pins
// are sampled on the falling clock edge, where they are settled for the next rising one.
module epr_macro_watch #(
  parameter int WORDS = 0
) (
  input logic clk,
  input logic bist_en,
  input logic bist_men
);

  bit   rose = 0;
  int   accesses = 0;
  logic previous = 1'bx;

  always @(negedge clk) begin
    if (previous === 1'b0 && bist_en === 1'b1)
      rose = 1;
    if (bist_en === 1'b1 && bist_men === 1'b1)
      accesses++;
    previous = bist_en;
  end

  always @(chert_epr_netlist_tb.report_macros)
    $display("MACRO %m words %0d rose %0d accesses %0d", WORDS, rose, accesses);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist epr_macro_watch #(.WORDS(512)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_512x16_c2_bm_bist epr_macro_watch #(.WORDS(512)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist epr_macro_watch #(.WORDS(64)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist epr_macro_watch #(.WORDS(256)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
bind RM_IHPSG13_1P_256x16_c2_bm_bist epr_macro_watch #(.WORDS(256)) u_watch (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN));
