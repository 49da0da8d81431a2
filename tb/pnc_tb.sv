// Self-checking top-level testbench that replays one case of the reference model.
module pnc_tb;

  localparam int SUBBANDS = pnc_pkg::SUBBANDS;
  localparam int DATA_WIDTH = pnc_pkg::DATA_WIDTH;
  localparam int HEX_DIGITS = DATA_WIDTH / 4;
  localparam int SCAN_CHAINS = pnc_pkg::SCAN_CHAINS;
  localparam int IDLE_EDGES = 260;
  localparam int RESET_EDGES = 4;
  localparam int ERROR_LIMIT = 10;
  localparam longint PCLK_PERIOD_PS = 10000;
  localparam longint APB_DRIVE_PS = PCLK_PERIOD_PS / 4;

  `include "pnc_top_ports.svh"

  // RUN SETTINGS
  string test_name;
  string case_root = "tests/cases";
  string case_folder;
  real period_ns = 0.93;
  longint half_ps;
  longint period_ps;
  longint pclk_offset_ps = -1;
  longint case_period_ps = -1;
  bit configured = 1'b0;

  // CASE FILES
  int stimulus_file;
  int expected_file;
  int stimulus_edges;
  int expected_lines;
  int expected_read;
  int last_edge;

  typedef struct {
    int clock_edge;
    byte kind;
    logic [31:0] address;
    logic [31:0] data;
    bit check_data;
    int first_range;
    int range_count;
    string data_text;
    int expected_error;
    int length;
    int delay_line_count;
    int history_count;
    int line_number;
  } apb_action_t;

  apb_action_t actions[$];
  logic [31:0] range_low[$];
  logic [31:0] range_high[$];
  bit apb_done = 1'b0;
  bit apb_released = 1'b0;

  // RUN STATE
  int errors = 0;
  int current_edge = 0;
  int low_edges = 0;
  bit reset_acted = 1'b0;
  bit core_released = 1'b0;

  // FIGURES
  int first_valid_edge = -1;
  int last_valid_edge = -1;
  int valid_edges = 0;
  int first_input_frame_edge = -1;
  int first_output_frame_edge = -1;

  function automatic longint edge_time_ps(int clock_edge);
    return half_ps + longint'(clock_edge) * period_ps;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  task automatic wait_until_ps(longint target);
    longint delta = target - now_ps();
    if (delta > 0) begin
      #(delta * 1ps);
    end
  endtask

  function automatic string symbol_text(logic [15:0] symbol);
    return $sformatf("%04h (%0d, %0d)", symbol, $signed(symbol[15:8]), $signed(symbol[7:0]));
  endfunction

  function automatic string strip_line(string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " " || line[last] == "\t")) begin
      last--;
    end
    return line.substr(0, last);
  endfunction

  function automatic bit is_hex_text(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F"))) begin
        return 1'b0;
      end
    end
    return text.len() > 0;
  endfunction

  function automatic string without_prefix(string text);
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
      return text.substr(2, text.len() - 1);
    end
    return text;
  endfunction

  // ENDING THE RUN
  task automatic print_figures();
    if (test_name != "workload") begin
      return;
    end
    if (valid_edges == 0 || first_input_frame_edge < 0 || first_output_frame_edge < 0) begin
      report_error("workload gave no output stream, so its figures cannot be measured");
      return;
    end
    if ((valid_edges * SUBBANDS) % (last_valid_edge - first_valid_edge + 1) == 0) begin
      $display("FIGURE symbols_per_cycle %0d", (valid_edges * SUBBANDS) / (last_valid_edge - first_valid_edge + 1));
    end else begin
      $display("FIGURE symbols_per_cycle %0.3f", real'(valid_edges * SUBBANDS) / real'(last_valid_edge - first_valid_edge + 1));
    end
    $display("FIGURE latency_cycles %0d", first_output_frame_edge - first_input_frame_edge);
  endtask

  task automatic finish_run();
    print_figures();
    $display("%0d edges checked, %0d errors", current_edge, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(string text);
    errors++;
    $display("ERROR %s", text);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // A broken case file says nothing about the design, so it ends the run at once.
  function automatic void case_error(string file_name, int line_number, string text);
    $display("ERROR %s/%s line %0d: %s", case_folder, file_name, line_number, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // LINE READING
  function automatic bit read_line(int file, output string line);
    string raw;
    while (!$feof(file)) begin
      raw = "";
      if ($fgets(raw, file) == 0) begin
        return 0;
      end
      raw = strip_line(raw);
      if (raw.len() > 0 && raw[0] != "#") begin
        line = raw;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int count_lines(string path);
    int file = $fopen(path, "r");
    string line;
    int count = 0;
    if (file == 0) begin
      return -1;
    end
    while (read_line(file, line)) begin
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // APB FILE
  task automatic read_apb_file(string path);
    int file = $fopen(path, "r");
    string raw;
    string words[$];
    int line_number = 0;
    apb_action_t action;
    if (file == 0) begin
      case_error("apb.txt", 0, "cannot open");
    end
    while (!$feof(file)) begin
      raw = "";
      if ($fgets(raw, file) == 0) begin
        break;
      end
      line_number++;
      raw = strip_line(raw);
      if (raw.len() == 0) begin
        continue;
      end
      split_words(raw, words);
      if (raw[0] == "#") begin
        if (words.size() == 3 && words[1] == "pclk_offset_ps") begin
          pclk_offset_ps = longint'(words[2].atoi());
        end
        if (words.size() == 3 && words[1] == "clk_period_ps") begin
          case_period_ps = longint'(words[2].atoi());
        end
        continue;
      end
      action = '{default: 0};
      action.line_number = line_number;
      if (words.size() < 3 || words[1].len() != 1) begin
        case_error("apb.txt", line_number, "unreadable action");
      end
      action.clock_edge = words[0].atoi();
      action.kind = words[1][0];
      case (action.kind)
        "W": begin
          if (words.size() != 5) case_error("apb.txt", line_number, "a write needs EDGE W ADDR DATA ERR");
          action.address = parse_hex(words[2], line_number);
          action.data = parse_hex(words[3], line_number);
          action.expected_error = words[4].atoi();
        end
        "R": begin
          if (words.size() != 4) case_error("apb.txt", line_number, "a read needs EDGE R ADDR DATA");
          action.address = parse_hex(words[2], line_number);
          action.check_data = words[3] != "-";
          action.data_text = words[3];
          if (action.check_data) begin
            action.first_range = range_low.size();
            action.range_count = parse_values(words[3], line_number);
          end
        end
        "P", "Q": begin
          if (words.size() != 3) case_error("apb.txt", line_number, "a reset needs EDGE P|Q LEN");
          action.length = words[2].atoi();
          if (action.length < 1) case_error("apb.txt", line_number, "reset length below one cycle");
        end
        "F", "C": begin
          if (words.size() != 4) case_error("apb.txt", line_number, "fault actions need EDGE F|C DL HI");
          action.delay_line_count = words[2].atoi();
          action.history_count = words[3].atoi();
        end
        default: case_error("apb.txt", line_number, "unknown action");
      endcase
      actions.push_back(action);
    end
    $fclose(file);
    if (pclk_offset_ps < 0) begin
      case_error("apb.txt", 0, "no header line '# pclk_offset_ps N'");
    end
    if (actions.size() == 0 || actions[0].kind != "P" || actions[0].clock_edge != 0) begin
      case_error("apb.txt", 0, "the first action must be the initial '0 P 4'");
    end
  endtask

  function automatic void split_words(string line, ref string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (start >= 0) begin
          words.push_back(line.substr(start, i - 1));
          start = -1;
        end
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // A read's DATA is one value, or values and LOW:HIGH ranges joined by
  // commas where the specification allows more than one count. The ranges
  // join the shared lists; the count of them is returned.
  function automatic int parse_values(string text, int line_number);
    int start = 0;
    int colon;
    string item;
    logic [31:0] low;
    logic [31:0] high;
    int count = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i == start) case_error("apb.txt", line_number, {"empty item in ", text});
        item = text.substr(start, i - 1);
        colon = -1;
        for (int k = 0; k < item.len(); k++) begin
          if (item[k] == ":") colon = k;
        end
        if (colon < 0) begin
          low = parse_hex(item, line_number);
          high = low;
        end else begin
          if (colon == 0 || colon == item.len() - 1) case_error("apb.txt", line_number, {"unreadable range ", item});
          low = parse_hex(item.substr(0, colon - 1), line_number);
          high = parse_hex(item.substr(colon + 1, item.len() - 1), line_number);
          if (high < low) case_error("apb.txt", line_number, {"range runs backwards: ", item});
        end
        range_low.push_back(low);
        range_high.push_back(high);
        count++;
        start = i + 1;
      end
    end
    return count;
  endfunction

  function automatic bit read_allowed(apb_action_t action, logic [31:0] value);
    if ($isunknown(value)) begin
      return 1'b0;
    end
    for (int i = action.first_range; i < action.first_range + action.range_count; i++) begin
      if (value >= range_low[i] && value <= range_high[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] parse_hex(string text, int line_number);
    logic [31:0] value;
    string digits = without_prefix(text);
    if (!is_hex_text(digits) || digits.len() > 8) begin
      case_error("apb.txt", line_number, {"not a 32-bit hex value: ", text});
    end
    void'($sscanf(digits, "%h", value));
    return value;
  endfunction

  // STIMULUS
  task automatic apply_stimulus(int clock_edge);
    string line;
    int reset_value;
    int valid_value;
    int frame_value;
    string digits;
    logic [DATA_WIDTH-1:0] data;
    if (clock_edge >= stimulus_edges) begin
      rst_n = 1'b1;
      din_valid = 1'b0;
      din_frame = 1'b0;
      din_data = '0;
      return;
    end
    if (!read_line(stimulus_file, line)) begin
      case_error("stimulus.txt", clock_edge + 1, "ended early");
    end
    if ($sscanf(line, "%d %d %d %s", reset_value, valid_value, frame_value, digits) != 4
        || reset_value > 1 || valid_value > 1 || frame_value > 1 || reset_value < 0 || valid_value < 0 || frame_value < 0) begin
      case_error("stimulus.txt", clock_edge + 1, "expected 'R V F DATA'");
    end
    if (digits.len() != HEX_DIGITS || !is_hex_text(digits)) begin
      case_error("stimulus.txt", clock_edge + 1, $sformatf("DATA must be %0d hex digits for %0d subbands", HEX_DIGITS, SUBBANDS));
    end
    void'($sscanf(digits, "%h", data));
    rst_n = reset_value[0];
    din_valid = valid_value[0];
    din_frame = frame_value[0];
    din_data = data;
  endtask

  // OUTPUT CHECKS
  task automatic check_unknowns(int clock_edge);
    if ($isunknown({dout_valid, dout_frame, dout_data})) begin
      report_error($sformatf("edge %0d: unknown stream output, dout_valid %b dout_frame %b", clock_edge, dout_valid, dout_frame));
    end
    if ($isunknown({prdata, pready, pslverr})) begin
      report_error($sformatf("edge %0d: unknown APB output, prdata %h pready %b pslverr %b", clock_edge, prdata, pready, pslverr));
    end
  endtask

  task automatic compare_data(int clock_edge, logic [DATA_WIDTH-1:0] expected, string what);
    string text;
    if (dout_data === expected) begin
      return;
    end
    text = $sformatf("edge %0d: dout_data %s", clock_edge, what);
    for (int s = 0; s < SUBBANDS; s++) begin
      if (dout_data[16*s +: 16] !== expected[16*s +: 16]) begin
        text = {text, $sformatf("\n  subband %0d expected %s actual %s", s, symbol_text(expected[16*s +: 16]), symbol_text(dout_data[16*s +: 16]))};
      end
    end
    report_error(text);
  endtask

  task automatic check_expected(int clock_edge);
    string line;
    int valid_value;
    int frame_value;
    string digits;
    logic [DATA_WIDTH-1:0] data;
    bit open_line = 1'b0;
    if (expected_read < expected_lines) begin
      if (!read_line(expected_file, line)) begin
        case_error("expected.txt", clock_edge + 1, "ended early");
      end
      expected_read++;
      if (line == "?") begin
        open_line = 1'b1;
      end else if ($sscanf(line, "%d %d %s", valid_value, frame_value, digits) != 3
                   || digits.len() != HEX_DIGITS || !is_hex_text(digits)) begin
        case_error("expected.txt", clock_edge + 1, $sformatf("expected '?' or 'V F DATA' with %0d hex digits", HEX_DIGITS));
      end else begin
        void'($sscanf(digits, "%h", data));
      end
    end else begin
      valid_value = 0;
      frame_value = 0;
      data = '0;
    end
    if (!reset_acted || open_line) begin
      return;
    end
    if (dout_valid !== valid_value[0] || dout_frame !== frame_value[0]) begin
      report_error($sformatf("edge %0d: expected dout_valid %0d dout_frame %0d, actual %b %b",
                             clock_edge, valid_value, frame_value, dout_valid, dout_frame));
    end
    compare_data(clock_edge, data, "differs from the model");
  endtask

  task automatic check_outputs(int clock_edge);
    if (core_released) begin
      check_unknowns(clock_edge);
    end
    check_expected(clock_edge);
    if (reset_acted && dout_valid === 1'b0 && dout_data !== '0) begin
      compare_data(clock_edge, '0, "is not zero while dout_valid is low");
    end
    if (apb_released && pready !== 1'b1) begin
      report_error($sformatf("edge %0d: pready is %b", clock_edge, pready));
    end
    if (apb_released && !psel && pslverr !== 1'b0) begin
      report_error($sformatf("edge %0d: pslverr is %b outside a transfer", clock_edge, pslverr));
    end
    if (reset_acted && dout_valid === 1'b1) begin
      if (first_valid_edge < 0) first_valid_edge = clock_edge;
      last_valid_edge = clock_edge;
      valid_edges++;
    end
    if (reset_acted && dout_frame === 1'b1 && first_output_frame_edge < 0) begin
      first_output_frame_edge = clock_edge;
    end
  endtask

  // Inputs as the design samples them at this clock_edge.
  task automatic note_inputs(int clock_edge);
    if (rst_n === 1'b0) begin
      low_edges++;
      if (low_edges == RESET_EDGES) begin
        reset_acted = 1'b1;
      end
    end else begin
      if (low_edges > 0) begin
        core_released = 1'b1;
      end
      low_edges = 0;
    end
    if (din_valid === 1'b1 && din_frame === 1'b1 && first_input_frame_edge < 0) begin
      first_input_frame_edge = clock_edge;
    end
  endtask

  // APB MASTER
  function automatic longint first_pclk_edge_after(longint time_ps);
    if (time_ps < pclk_offset_ps) begin
      return pclk_offset_ps;
    end
    return pclk_offset_ps + ((time_ps - pclk_offset_ps) / PCLK_PERIOD_PS + 1) * PCLK_PERIOD_PS;
  endfunction

  task automatic apb_transfer(apb_action_t action, longint start_ps);
    wait_until_ps(start_ps + APB_DRIVE_PS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = action.kind == "W";
    paddr = action.address[11:0];
    pwdata = action.kind == "W" ? action.data : 32'h0;

    wait_until_ps(start_ps + PCLK_PERIOD_PS + APB_DRIVE_PS);
    penable = 1'b1;

    wait_until_ps(start_ps + 2 * PCLK_PERIOD_PS - APB_DRIVE_PS);
    if (pready !== 1'b1) begin
      report_error($sformatf("apb.txt line %0d: pready %b at the end of the access phase", action.line_number, pready));
    end
    if (action.kind == "W" && pslverr !== action.expected_error[0]) begin
      report_error($sformatf("apb.txt line %0d: write %03h expected pslverr %0d, actual %b",
                             action.line_number, action.address[11:0], action.expected_error, pslverr));
    end
    if (action.kind == "R" && pslverr !== 1'b0) begin
      report_error($sformatf("apb.txt line %0d: read %03h gave pslverr %b", action.line_number, action.address[11:0], pslverr));
    end
    if (action.kind == "R" && action.check_data && !read_allowed(action, prdata)) begin
      report_error($sformatf("apb.txt line %0d: read %03h expected %s, actual %08h",
                             action.line_number, action.address[11:0], action.data_text, prdata));
    end

    wait_until_ps(start_ps + 2 * PCLK_PERIOD_PS + APB_DRIVE_PS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic drive_apb_reset(longint start_ps, int length);
    fork
      begin
        wait_until_ps(start_ps + APB_DRIVE_PS);
        presetn = 1'b0;
        wait_until_ps(start_ps + length * PCLK_PERIOD_PS + APB_DRIVE_PS);
        presetn = 1'b1;
      end
    join_none
  endtask

  task automatic apb_master();
    longint free_ps = 0;
    longint start_ps;
    foreach (actions[i]) begin
      start_ps = first_pclk_edge_after(edge_time_ps(actions[i].clock_edge));
      if (start_ps < free_ps) begin
        start_ps = free_ps;
      end
      case (actions[i].kind)
        "W", "R": begin
          apb_transfer(actions[i], start_ps);
          free_ps = start_ps + 2 * PCLK_PERIOD_PS;
        end
        "P": begin
          wait_until_ps(start_ps + APB_DRIVE_PS);
          presetn = 1'b0;
          wait_until_ps(start_ps + actions[i].length * PCLK_PERIOD_PS + APB_DRIVE_PS);
          presetn = 1'b1;
          apb_released = 1'b1;
          // The APB logic leaves reset at the second pclk edge after presetn rises,
          // so the next transfer has its setup phase at the third.
          free_ps = start_ps + (actions[i].length + 2) * PCLK_PERIOD_PS;
        end
        // The same pulse, while the following actions go on, so that
        // transfers meet presetn low and the two edges after it.
        "Q": begin
          drive_apb_reset(start_ps, actions[i].length);
          free_ps = start_ps;
        end
        // Fault settings act at the pclk edge itself, so the first write they
        // reach is at the first clk edge after it, as the model counts.
        "F": begin
          wait_until_ps(start_ps);
          pnc_fault_pkg::delay_line_flip_period = actions[i].delay_line_count;
          pnc_fault_pkg::history_flip_period = actions[i].history_count;
          pnc_fault_pkg::generation++;
          free_ps = start_ps;
        end
        "C": begin
          wait_until_ps(start_ps);
          if (pnc_fault_pkg::delay_line_flip_count != actions[i].delay_line_count
              || pnc_fault_pkg::history_flip_count != actions[i].history_count) begin
            report_error($sformatf("apb.txt line %0d: injected faults %0d delay line, %0d history, expected %0d and %0d",
                                   actions[i].line_number, pnc_fault_pkg::delay_line_flip_count,
                                   pnc_fault_pkg::history_flip_count, actions[i].delay_line_count, actions[i].history_count));
          end
          free_ps = start_ps;
        end
        default: ;
      endcase
    end
    apb_done = 1'b1;
  endtask

  // CLOCKS
  initial begin : core_clock
    wait (configured);
    forever begin
      #(half_ps * 1ps) clk = 1'b1;
      #(half_ps * 1ps) clk = 1'b0;
    end
  end

  // presetn falls before the first pclk edge rather than at time 0, so that
  // asynchronous flops see the assertion as an edge.
  initial begin : apb_clock
    wait (configured);
    wait_until_ps(pclk_offset_ps / 2);
    presetn = 1'b0;
    wait_until_ps(pclk_offset_ps);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_PS / 2 * 1ps) pclk = 1'b0;
      #(PCLK_PERIOD_PS / 2 * 1ps);
    end
  end

  // WATCHDOG
  initial begin : watchdog
    wait (configured);
    repeat (2 * (stimulus_edges + IDLE_EDGES)) @(posedge clk);
    report_error($sformatf("watchdog: the run passed %0d edges", 2 * (stimulus_edges + IDLE_EDGES)));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = longint'(period_ns * 500.0);
    period_ps = 2 * half_ps;
    case_folder = {case_root, "/", test_name};

    stimulus_edges = count_lines({case_folder, "/stimulus.txt"});
    expected_lines = count_lines({case_folder, "/expected.txt"});
    if (stimulus_edges <= 0) case_error("stimulus.txt", 0, "missing or empty");
    if (expected_lines < 0) case_error("expected.txt", 0, "missing");
    read_apb_file({case_folder, "/apb.txt"});
    stimulus_file = $fopen({case_folder, "/stimulus.txt"}, "r");
    expected_file = $fopen({case_folder, "/expected.txt"}, "r");
    last_edge = stimulus_edges + IDLE_EDGES - 1;
    $display("case %s: %0d stimulus edges, %0d APB actions, clk %0d ps, pclk offset %0d ps, %0d subbands",
             test_name, stimulus_edges, actions.size(), period_ps, pclk_offset_ps, SUBBANDS);
    if (case_period_ps > 0 && case_period_ps != period_ps) begin
      $display("note: the case was written for a clk period of %0d ps, so crossings may land elsewhere", case_period_ps);
    end
    configured = 1'b1;

    fork
      apb_master();
    join_none

    // rst_n starts high and the first line lands a quarter period before edge
    // 0, so a reset there is a real falling edge that asynchronous flops see.
    wait_until_ps(edge_time_ps(0) - period_ps / 4);
    apply_stimulus(0);
    for (int clock_edge = 0; ; clock_edge++) begin
      current_edge = clock_edge;
      check_outputs(clock_edge);
      if (clock_edge >= last_edge && apb_done) begin
        break;
      end
      wait_until_ps(edge_time_ps(clock_edge));
      note_inputs(clock_edge);
      wait_until_ps(edge_time_ps(clock_edge) + period_ps / 4);
      apply_stimulus(clock_edge + 1);
      wait_until_ps(edge_time_ps(clock_edge + 1) - period_ps / 4);
    end

    if (expected_read < expected_lines) begin
      report_error($sformatf("expected.txt has %0d lines beyond the run", expected_lines - expected_read));
    end
    if (!reset_acted) begin
      report_error("the stimulus never held rst_n low for four edges");
    end
    current_edge++;
    finish_run();
  end

endmodule
