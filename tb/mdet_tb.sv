// FUMITORY-MDET top-level testbench

`timescale 1ns/1ps

module mdet_tb;

  // Register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_CONFIG         = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS         = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] ADDR_OVERRUN_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_CODEWORD_COUNT = 12'h020;
  localparam logic [11:0] ADDR_TAP_INDEX      = 12'h024;
  localparam logic [11:0] ADDR_TAP_RE         = 12'h028;
  localparam logic [11:0] ADDR_TAP_IM         = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

  // Register fields
  localparam int CTRL_ENABLE           = 0;
  localparam int CTRL_APPLY            = 1;
  localparam int CTRL_TAP_WRITE        = 2;
  localparam int STATUS_CORE_IN_RESET  = 0;
  localparam int STATUS_CORE_ENABLED   = 1;
  localparam int STATUS_APPLY_BUSY     = 2;
  localparam int STATUS_TAP_BUSY       = 3;
  localparam int STATUS_CONFIG_PENDING = 4;
  localparam int EVENT_OVERRUN         = 0;
  localparam int EVENT_OVERFLOW        = 1;
  localparam int EVENT_APPLIED         = 2;

  localparam logic [31:0] CONFIG_MASK     = 32'h03FF_FFFF;
  localparam logic [31:0] IRQ_ENABLE_MASK = 32'h0000_0007;
  localparam logic [31:0] TAP_INDEX_MASK  = 32'h0000_003F;
  localparam logic [31:0] TAP_VALUE_MASK  = 32'h0003_FFFF;
  localparam logic [31:0] COUNT_MASK      = 32'h0000_FFFF;

  localparam int CODEWORD_LLRS  = 6144;
  localparam int CODEWORD_WORDS = 1024;
  localparam int MAX_CYCLES_PER_SYMBOL = 43;

  // Minimum reset assertion: 8 core_clk cycles plus 4 hclk cycles
  localparam real RESET_MIN_NS   = 187.0;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real WATCHDOG_NS    = 6.0e6;

  typedef enum int {RX_IGNORE, RX_FORBID, RX_STRICT, RX_GAPS} rx_mode_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

  // Ports
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid  = 1'b0;
  logic [39:0] smp_data   = '0;
  logic        llr_valid;
  logic [29:0] llr_data;
  logic        llr_last;
  logic        llr_ready  = 1'b1;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b1;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = '0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'b010;
  logic [2:0]  hburst     = 3'b000;
  logic [3:0]  hprot      = 4'b0011;
  logic        hmastlock  = 1'b0;
  logic [31:0] hwdata     = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_clk   = 1'b0;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  // Bus ready: the slave's own, and low while another slave of the bus inserts wait states
  bit other_ready = 1'b1;

  assign hready = hreadyout & other_ready;

  mdet dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name      = "workload";
  string set_name       = "s43";
  string case_name      = "";
  int    seed           = 1;
  real   core_period_ns = 13.333;
  real   core_high_ns   = 6.667;
  real   hclk_phase_ns  = 7.29;
  bit    configured     = 1'b0;

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;
  logic [31:0] ready_state  = 32'h9E37_79B9;
  logic [31:0] filler_state = 32'h7F4A_7C15;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(xorshift(random_state) % (high - low + 1));
  endfunction

  // Error reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("[%t] ERROR: %s", $realtime, message);
    if (error_count == 40)
      $display("[%t] further errors are counted but not printed", $realtime);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("[%t] test %s: no errors", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic stop_bench(input string message);
    fail(message);
    finish_bench();
  endtask

  // Clocks
  initial begin
    wait (configured);
    forever begin
      #(core_period_ns - core_high_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    wait (configured);
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // First rising hclk edge at or after a time
  function automatic realtime next_hclk_edge(input realtime after);
    real cycles;
    cycles = (after - hclk_phase_ns) / HCLK_PERIOD_NS;
    if (cycles < 0.0)
      cycles = 0.0;
    return hclk_phase_ns + HCLK_PERIOD_NS * $ceil(cycles - 1.0e-6);
  endfunction

  longint core_cycles = 0;
  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  // Case files
  string       case_dir;
  logic [11:0] setup_addr[$];
  logic [31:0] setup_data[$];
  int          sample_delta[$];
  logic [39:0] sample_value[$];
  int          event_sample[$];
  logic [11:0] event_addr[$];
  logic [31:0] event_data[$];
  bit          expect_last[$];
  logic [29:0] expect_data[$];
  int          expect_codewords = 0;
  int          info_symbols = -1;
  int          info_codewords = -1;
  int          info_overruns = -1;
  int          info_cycles_per_symbol = -1;
  int          info_applied_codeword[$];
  logic [31:0] case_config = '0;
  int          case_bits_per_pair = 0;

  // Lines that carry no record: blank, or a comment such as the generator's title
  function automatic bit is_record(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == "#")
        return 1'b0;
      if (character != " " && character != "\t" && character != "\n" && character != "\r")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int open_case_file(input string name);
    int handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s/%s", case_dir, name));
    return handle;
  endfunction

  function automatic int stream_bits(input logic [1:0] modulation);
    return (modulation == 2'd0) ? 2 : (modulation == 2'd1) ? 4 : 6;
  endfunction

  task automatic load_case(input string name);
    int          handle;
    int          fields;
    int          line_number;
    string       line;
    string       key;
    logic [31:0] first;
    logic [31:0] second;
    logic [39:0] wide;
    int          value;

    case_dir = {"tests/cases/", set_name, "/", name};
    setup_addr.delete();
    setup_data.delete();
    sample_delta.delete();
    sample_value.delete();
    event_sample.delete();
    event_addr.delete();
    event_data.delete();
    expect_last.delete();
    expect_data.delete();
    info_applied_codeword.delete();

    // Read register set-up
    handle = open_case_file("setup.txt");
    line_number = 0;
    while (handle != 0 && $fgets(line, handle) > 0) begin
      line_number++;
      if (!is_record(line))
        continue;
      fields = $sscanf(line, "%h %h", first, second);
      if (fields != 2)
        fail($sformatf("setup.txt line %0d not understood: %s", line_number, line));
      setup_addr.push_back(first[11:0]);
      setup_data.push_back(second);
      if (first[11:0] == ADDR_CONFIG)
        case_config = second;
    end
    if (handle != 0)
      $fclose(handle);

    // Read samples
    handle = open_case_file("samples.txt");
    line_number = 0;
    while (handle != 0 && $fgets(line, handle) > 0) begin
      line_number++;
      if (!is_record(line))
        continue;
      fields = $sscanf(line, "%h %h", first, wide);
      if (fields != 2)
        fail($sformatf("samples.txt line %0d not understood: %s", line_number, line));
      sample_delta.push_back(int'(first));
      sample_value.push_back(wide);
    end
    if (handle != 0)
      $fclose(handle);

    // Read mid-run register writes
    handle = open_case_file("events.txt");
    line_number = 0;
    while (handle != 0 && $fgets(line, handle) > 0) begin
      logic [31:0] third;
      line_number++;
      if (!is_record(line))
        continue;
      fields = $sscanf(line, "%h %h %h", first, second, third);
      if (fields != 3)
        fail($sformatf("events.txt line %0d not understood: %s", line_number, line));
      event_sample.push_back(int'(first));
      event_addr.push_back(second[11:0]);
      event_data.push_back(third);
    end
    if (handle != 0)
      $fclose(handle);

    // Read expected LLR words
    handle = open_case_file("expect.txt");
    line_number = 0;
    while (handle != 0 && $fgets(line, handle) > 0) begin
      line_number++;
      if (!is_record(line))
        continue;
      fields = $sscanf(line, "%h %h", first, second);
      if (fields != 2)
        fail($sformatf("expect.txt line %0d not understood: %s", line_number, line));
      expect_last.push_back(first[0]);
      expect_data.push_back(second[29:0]);
    end
    if (handle != 0)
      $fclose(handle);

    // Read case figures
    handle = open_case_file("info.txt");
    line_number = 0;
    while (handle != 0 && $fgets(line, handle) > 0) begin
      line_number++;
      if (!is_record(line))
        continue;
      fields = $sscanf(line, "%s %d", key, value);
      if (fields != 2) begin
        fail($sformatf("info.txt line %0d not understood: %s", line_number, line));
        continue;
      end
      if (key == "symbols")
        info_symbols = value;
      else if (key == "codewords")
        info_codewords = value;
      else if (key == "overruns")
        info_overruns = value;
      else if (key == "cycles_per_symbol")
        info_cycles_per_symbol = value;
      else if (key == "applied_codeword")
        info_applied_codeword.push_back(value);
    end
    if (handle != 0)
      $fclose(handle);

    // Check the expected stream's framing
    expect_codewords = expect_data.size() / CODEWORD_WORDS;
    if (expect_data.size() % CODEWORD_WORDS != 0)
      fail($sformatf("expect.txt holds %0d words, not whole codewords", expect_data.size()));
    foreach (expect_last[i])
      if (expect_last[i] != ((i % CODEWORD_WORDS) == CODEWORD_WORDS - 1))
        fail($sformatf("expect.txt word %0d has LAST %0d", i, expect_last[i]));
    if (info_codewords >= 0 && info_codewords != expect_codewords)
      fail($sformatf("info.txt gives %0d codewords, expect.txt holds %0d", info_codewords, expect_codewords));
    if (info_symbols >= 0 && info_symbols * 2 != sample_delta.size())
      fail($sformatf("info.txt gives %0d symbols, samples.txt holds %0d samples", info_symbols, sample_delta.size()));
    if (setup_addr.size() == 0 || sample_delta.size() == 0 || expect_data.size() == 0)
      fail($sformatf("case %s is incomplete", case_dir));
    if (info_cycles_per_symbol < 0)
      fail("info.txt gives no cycles_per_symbol");
    case_bits_per_pair = stream_bits(case_config[1:0]) + stream_bits(case_config[3:2]);

    $display("[%t] case %s: %0d setup writes, %0d samples, %0d events, %0d words in %0d codewords, S = %0d",
             $realtime, case_dir, setup_addr.size(), sample_delta.size(), event_sample.size(), expect_data.size(),
             expect_codewords, info_cycles_per_symbol);
  endtask

  // Number of samples up to the end of a codeword, at the case's own modulation
  function automatic int samples_through_codeword(input int codeword);
    int symbols = ((codeword + 1) * CODEWORD_LLRS + case_bits_per_pair - 1) / case_bits_per_pair;
    return 2 * symbols;
  endfunction

  // AHB-Lite master
  // Drives 1 ns after the rising edge and looks at the slave at the falling edge, so no access races a clock edge.
  bit          ahb_owned = 1'b0;
  logic        sequence_write [8];
  logic [11:0] sequence_addr  [8];
  logic [31:0] sequence_wdata [8];
  logic [31:0] sequence_rdata [8];
  logic [2:0]  sequence_size  [8] = '{default: 3'b010};
  bit          sequence_burst = 1'b0;

  task automatic ahb_claim();
    while (ahb_owned)
      @(posedge hclk);
    ahb_owned = 1'b1;
  endtask

  task automatic ahb_free();
    ahb_owned = 1'b0;
  endtask

  task automatic ahb_address_phase(input int index);
    hsel   = 1'b1;
    haddr  = sequence_addr[index];
    htrans = (sequence_burst && index > 0) ? 2'b11 : 2'b10;
    hwrite = sequence_write[index];
    hsize  = sequence_size[index];
    hburst = sequence_burst ? 3'b001 : 3'b000;
    hprot  = 4'b0011;
  endtask

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = '0;
  endtask

  // Run count transfers back to back; aligned means the caller stands 1 ns after a rising edge
  task automatic ahb_run(input int count, input bit aligned);
    int address_index = 0;
    int data_index    = -1;
    int waits         = 0;

    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    ahb_address_phase(0);
    forever begin
      @(negedge hclk);
      if (hready !== 1'b1) begin
        waits++;
        if (waits > 16)
          stop_bench($sformatf("AHB: hreadyout low for 16 cycles at address %03x", haddr));
        @(posedge hclk);
        #1;
        continue;
      end
      waits = 0;
      if (data_index >= 0) begin
        if (hresp !== 1'b0)
          fail($sformatf("AHB: ERROR response at address %03x", sequence_addr[data_index]));
        sequence_rdata[data_index] = hrdata;
      end
      data_index = (address_index < count) ? address_index : -1;
      address_index++;
      @(posedge hclk);
      #1;
      hwdata = (data_index >= 0 && sequence_write[data_index]) ? sequence_wdata[data_index] : 32'h0;
      if (address_index < count)
        ahb_address_phase(address_index);
      else
        ahb_idle();
      if (data_index < 0)
        break;
    end
  endtask

  // One process runs the bus, so its code exists once; callers hand it a filled sequence
  int bus_count   = 0;
  bit bus_aligned = 1'b0;
  bit bus_request = 1'b0;
  bit bus_done    = 1'b0;

  initial begin
    forever begin
      wait (bus_request);
      ahb_run(bus_count, bus_aligned);
      foreach (sequence_size[i])
        sequence_size[i] = 3'b010;
      sequence_burst = 1'b0;
      bus_request    = 1'b0;
      bus_done       = 1'b1;
    end
  end

  task automatic ahb_sequence(input int count, input bit aligned);
    bus_count   = count;
    bus_aligned = aligned;
    bus_done    = 1'b0;
    bus_request = 1'b1;
    wait (bus_done);
  endtask

  task automatic bus_single(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    ahb_claim();
    sequence_write[0] = write;
    sequence_addr[0]  = address;
    sequence_wdata[0] = data;
    ahb_sequence(1, 1'b0);
    result = sequence_rdata[0];
    ahb_free();
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID:             return "ID";
      ADDR_CTRL:           return "CTRL";
      ADDR_CONFIG:         return "CONFIG";
      ADDR_STATUS:         return "STATUS";
      ADDR_EVENTS:         return "EVENTS";
      ADDR_IRQ_ENABLE:     return "IRQ_ENABLE";
      ADDR_OVERRUN_COUNT:  return "OVERRUN_COUNT";
      ADDR_OVERFLOW_COUNT: return "OVERFLOW_COUNT";
      ADDR_CODEWORD_COUNT: return "CODEWORD_COUNT";
      ADDR_TAP_INDEX:      return "TAP_INDEX";
      ADDR_TAP_RE:         return "TAP_RE";
      ADDR_TAP_IM:         return "TAP_IM";
      default:             return $sformatf("address %03x", address);
    endcase
  endfunction

  // Register operations, also run by one process
  localparam int OP_READ           = 0;
  localparam int OP_WRITE          = 1;
  localparam int OP_EXPECT         = 2;
  localparam int OP_POLL           = 3;
  localparam int OP_SOFTWARE_WRITE = 4;

  bit          op_owned   = 1'b0;
  bit          op_request = 1'b0;
  bit          op_done    = 1'b0;
  int          op_kind    = 0;
  logic [11:0] op_address = '0;
  logic [31:0] op_data    = '0;
  logic [31:0] op_mask    = '0;
  logic [31:0] op_result  = '0;
  int          op_reads   = 1;
  string       op_what    = "";

  // Poll until the masked value matches
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input string what, input int reads);
    logic [31:0] data = '0;
    for (int i = 0; i < reads; i++) begin
      bus_single(1'b0, address, 32'h0, data);
      if ((data & mask) === (expected & mask))
        return;
    end
    if (reads == 1)
      fail($sformatf("%s: %s reads %08x, expected %08x (mask %08x)", what, register_name(address), data, expected, mask));
    else
      fail($sformatf("%s: %s reads %08x, expected %08x (mask %08x) within %0d reads", what, register_name(address), data,
                     expected, mask, reads));
  endtask

  initial begin
    forever begin
      wait (op_request);
      case (op_kind)
        OP_READ:
          bus_single(1'b0, op_address, 32'h0, op_result);
        OP_WRITE:
          bus_single(1'b1, op_address, op_data, op_result);
        OP_SOFTWARE_WRITE: begin
          bus_single(1'b1, op_address, op_data, op_result);
          if (op_address == ADDR_CTRL && op_data[CTRL_TAP_WRITE])
            poll_register(ADDR_STATUS, 32'h1 << STATUS_TAP_BUSY, 32'h0, "tap write handshake", 60);
          if (op_address == ADDR_CTRL && op_data[CTRL_APPLY]) begin
            for (int i = 0; i < 60; i++) begin
              bus_single(1'b0, ADDR_STATUS, 32'h0, op_result);
              if (!op_result[STATUS_APPLY_BUSY])
                break;
            end

            // The STATUS word that shows APPLY done already shows the configuration as received
            if (op_result[STATUS_APPLY_BUSY])
              fail($sformatf("APPLY handshake: STATUS reads %08x after 60 reads", op_result));
            else if (!op_result[STATUS_CONFIG_PENDING] && op_result[STATUS_CORE_ENABLED] != op_data[CTRL_ENABLE])
              fail($sformatf("STATUS %08x as APPLY with ENABLE = %0d ends: the configuration is neither pending nor loaded",
                             op_result, op_data[CTRL_ENABLE]));
          end
        end
        default:
          poll_register(op_address, op_mask, op_data, op_what, op_reads);
      endcase
      op_request = 1'b0;
      op_done    = 1'b1;
    end
  end

  task automatic register_op(input int kind, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input string what, input int reads);
    while (op_owned)
      @(posedge hclk);
    op_owned   = 1'b1;
    op_kind    = kind;
    op_address = address;
    op_data    = data;
    op_mask    = mask;
    op_what    = what;
    op_reads   = reads;
    op_done    = 1'b0;
    op_request = 1'b1;
    wait (op_done);
    op_owned = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    register_op(OP_WRITE, address, data, 32'h0, "", 1);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    register_op(OP_READ, address, 32'h0, 32'h0, "", 1);
    data = op_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    register_op(OP_EXPECT, address, expected, mask, what, 1);
  endtask

  // Poll a register that follows the core through the status crossing
  task automatic expect_register_soon(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                      input string what, input int reads = 60);
    register_op(OP_POLL, address, expected, mask, what, reads);
  endtask

  task automatic wait_status(input int field, input bit value, input string what, input int reads = 60);
    register_op(OP_POLL, ADDR_STATUS, {31'h0, value} << field, 32'h1 << field, what, reads);
  endtask

  // Issue a write, and wait for its handshake when it starts one
  task automatic software_write(input logic [11:0] address, input logic [31:0] data);
    register_op(OP_SOFTWARE_WRITE, address, data, 32'h0, "", 1);
  endtask

  task automatic run_setup();
    foreach (setup_addr[i])
      software_write(setup_addr[i], setup_data[i]);
    wait_status(STATUS_CORE_ENABLED, 1'b1, "core enabled after set-up", 200);
    $display("[%t] set-up done: %0d register writes, core enabled", $realtime, setup_addr.size());
  endtask

  task automatic disable_core(input string what);
    software_write(ADDR_CTRL, 32'h1 << CTRL_APPLY);
    wait_status(STATUS_CORE_ENABLED, 1'b0, what);
  endtask

  // Received LLR words
  rx_mode_t    rx_mode = RX_IGNORE;
  int          rx_words = 0;
  int          rx_mismatches = 0;
  int          rx_codewords = 0;
  int          rx_codeword_mismatches = 0;
  int          rx_missing = 0;
  int          rx_in_codeword = 0;
  int          rx_expected[$];
  int          rx_next = 0;
  longint      rx_last_cycle[$];
  longint      rx_word_cycle = 0;
  logic [29:0] rx_buffer[CODEWORD_WORDS];
  bit          valid_in_reset_seen = 1'b0;

  // Sample driver
  int samples_driven = 0;
  bit samples_busy   = 1'b0;
  bit samples_halt   = 1'b0;

  task automatic drive_filler();
    smp_data = {xorshift(filler_state), xorshift(filler_state)};
  endtask

  task automatic play_samples(input int first, input int limit);
    int delta;
    samples_busy = 1'b1;
    samples_halt = 1'b0;
    if (limit > sample_delta.size())
      limit = sample_delta.size();
    @(posedge core_clk);
    #1;
    for (int i = first; i < limit && !samples_halt; i++) begin
      delta = (sample_delta[i] < 1) ? 1 : sample_delta[i];
      for (int wait_cycle = 1; wait_cycle < delta && !samples_halt; wait_cycle++) begin
        @(posedge core_clk);
        #1;
        drive_filler();
      end
      if (samples_halt)
        break;
      smp_valid      = 1'b1;
      smp_data       = sample_value[i];
      samples_driven = i + 1;
      @(posedge core_clk);
      #1;
      smp_valid = 1'b0;
      drive_filler();
      if ((i + 1) % 512 == 0)
        $display("[%t] %0d of %0d samples driven, %0d LLR words taken", $realtime, i + 1, limit, rx_words);
    end
    samples_busy = 1'b0;
  endtask

  task automatic start_samples(input int first, input int limit);
    // the count belongs to the case being played, so that its events wait for its own samples
    samples_driven = first;
    samples_busy = 1'b1;
    fork
      play_samples(first, limit);
    join_none
  endtask

  task automatic halt_samples();
    samples_halt = 1'b1;
    wait (!samples_busy);
  endtask

  // Random samples at legal spacing, for a random start state
  task automatic play_random_samples();
    samples_busy = 1'b1;
    samples_halt = 1'b0;
    @(posedge core_clk);
    #1;
    while (!samples_halt) begin
      core_wait(random_range(7, 30));
      smp_valid = 1'b1;
      drive_filler();
      core_wait(1);
      smp_valid = 1'b0;
    end
    samples_busy = 1'b0;
  endtask

  // Mid-run register writes
  bit          events_cancel = 1'b0;
  bit          events_done   = 1'b0;
  logic [31:0] event_apply_status  = '0;
  int          event_apply_samples = -1;

  task automatic play_events();
    events_done   = 1'b0;
    events_cancel = 1'b0;
    foreach (event_sample[k]) begin
      wait (samples_driven > event_sample[k] || events_cancel);
      if (events_cancel)
        break;
      ahb_write(event_addr[k], event_data[k]);
      $display("[%t] event at sample %0d: %s = %08x", $realtime, event_sample[k], register_name(event_addr[k]),
               event_data[k]);
      if (event_addr[k] == ADDR_CTRL && event_data[k][CTRL_APPLY]) begin
        wait_status(STATUS_APPLY_BUSY, 1'b0, "APPLY handshake of an event");
        ahb_read(ADDR_STATUS, event_apply_status);
        event_apply_samples = samples_driven;
      end
    end
    events_done = 1'b1;
  endtask

  // LLR port
  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 60;

  initial begin
    wait (configured);
    forever begin
      @(posedge core_clk);
      #1;
      case (ready_mode)
        READY_HIGH:   llr_ready = 1'b1;
        READY_RANDOM: llr_ready = (xorshift(ready_state) % 100) < ready_percent;
        default:      llr_ready = 1'b0;
      endcase
    end
  end

  // Start comparing; in gap mode, codewords follows the list of expected codewords
  task automatic rx_start(input rx_mode_t mode);
    rx_mode                = mode;
    rx_words               = 0;
    rx_mismatches          = 0;
    rx_codewords           = 0;
    rx_codeword_mismatches = 0;
    rx_missing             = 0;
    rx_in_codeword         = 0;
    rx_next                = 0;
    rx_last_cycle.delete();
    if (mode != RX_GAPS) begin
      rx_expected.delete();
      for (int c = 0; c < expect_codewords; c++)
        rx_expected.push_back(c);
    end
  endtask

  function automatic bit codeword_matches(input int codeword);
    for (int w = 0; w < CODEWORD_WORDS; w++)
      if (rx_buffer[w] !== expect_data[codeword * CODEWORD_WORDS + w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void match_codeword();
    int found = -1;
    for (int i = rx_next; i < rx_expected.size() && found < 0; i++)
      if (codeword_matches(rx_expected[i]))
        found = i;
    if (found < 0) begin
      int differing = 0;
      if (rx_next < rx_expected.size())
        for (int w = 0; w < CODEWORD_WORDS; w++)
          if (rx_buffer[w] !== expect_data[rx_expected[rx_next] * CODEWORD_WORDS + w])
            differing++;
      fail($sformatf("received codeword %0d matches no expected codeword still to come (%0d words differ from the next)",
                     rx_codewords, differing));
    end else begin
      if (found > rx_next)
        $display("[%t] %0d expected codeword(s) missing before this one", $realtime, found - rx_next);
      $display("[%t] codeword %0d received complete, matches expected codeword %0d", $realtime, rx_codewords,
               rx_expected[found]);
      rx_missing += found - rx_next;
      rx_next = found + 1;
    end
    rx_codewords++;
    rx_last_cycle.push_back(core_cycles);
  endfunction

  function automatic void receive_word(input bit last, input logic [29:0] data);
    case (rx_mode)
      RX_FORBID:
        fail($sformatf("LLR word %08x taken while no word may be sent", data));
      RX_STRICT: begin
        if (rx_words >= expect_data.size()) begin
          fail($sformatf("LLR word %0d (%08x, last %0d) beyond the %0d expected", rx_words, data, last, expect_data.size()));
        end else if (data !== expect_data[rx_words] || last !== expect_last[rx_words]) begin
          rx_mismatches++;
          rx_codeword_mismatches++;
          if (rx_mismatches <= 8)
            fail($sformatf("LLR word %0d (codeword %0d, word %0d): data %08x last %0d, expected %08x last %0d", rx_words,
                           rx_words / CODEWORD_WORDS, rx_words % CODEWORD_WORDS, data, last, expect_data[rx_words],
                           expect_last[rx_words]));
          else
            error_count++;
        end
        if (last) begin
          $display("[%t] codeword %0d received, %0d of %0d words differ", $realtime, rx_codewords,
                   rx_codeword_mismatches, CODEWORD_WORDS);
          rx_codewords++;
          rx_codeword_mismatches = 0;
          rx_last_cycle.push_back(core_cycles);
        end
        rx_words++;
      end
      RX_GAPS: begin
        rx_buffer[rx_in_codeword] = data;
        rx_words++;
        if (last) begin
          if (rx_in_codeword != CODEWORD_WORDS - 1)
            fail($sformatf("codeword %0d ended after %0d words", rx_codewords, rx_in_codeword + 1));
          else
            match_codeword();
          rx_in_codeword = 0;
        end else if (rx_in_codeword == CODEWORD_WORDS - 1) begin
          fail($sformatf("codeword %0d runs past %0d words without llr_last", rx_codewords, CODEWORD_WORDS));
          rx_in_codeword = 0;
        end else begin
          rx_in_codeword++;
        end
      end
      default: ;
    endcase
    rx_word_cycle = core_cycles;
  endfunction

  // Port rules: no word in reset, a stalled word holds, two words at most in any five cycles
  bit          stalled        = 1'b0;
  logic [29:0] stalled_data   = '0;
  logic        stalled_last   = 1'b0;
  int          port_faults    = 0;
  longint      word_cycles[2] = '{-10, -10};

  always @(negedge core_clk) begin
    if (configured && core_rst_n === 1'b0 && llr_valid !== 1'b0 && !valid_in_reset_seen) begin
      valid_in_reset_seen = 1'b1;
      fail("llr_valid is not low while core_rst_n is asserted");
    end
    if (stalled && core_rst_n === 1'b1 && (llr_valid !== 1'b1 || llr_data !== stalled_data || llr_last !== stalled_last)) begin
      port_faults++;
      if (port_faults <= 5)
        fail($sformatf("LLR word %08x (last %0d) changed to valid %b data %08x last %b while llr_ready was low",
                       stalled_data, stalled_last, llr_valid, llr_data, llr_last));
    end
    stalled      = llr_valid === 1'b1 && llr_ready === 1'b0 && core_rst_n === 1'b1;
    stalled_data = llr_data;
    stalled_last = llr_last;
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (core_cycles - word_cycles[1] < 5) begin
        port_faults++;
        if (port_faults <= 5)
          fail($sformatf("three LLR words within five cycles (cycles %0d, %0d, %0d)", word_cycles[1], word_cycles[0],
                         core_cycles));
      end
      word_cycles[1] = word_cycles[0];
      word_cycles[0] = core_cycles;
      receive_word(llr_last, llr_data);
    end
  end

  // Wait for a number of words, allowing time for the last codeword to drain
  task automatic wait_words(input int count, input int drain_cycles, input string what);
    longint deadline = 0;
    while (rx_words < count) begin
      if (!samples_busy && deadline == 0)
        deadline = core_cycles + drain_cycles;
      if (deadline != 0 && core_cycles > deadline) begin
        fail($sformatf("%s: %0d of %0d LLR words after the samples ended and %0d cycles more", what, rx_words, count,
                       drain_cycles));
        return;
      end
      @(posedge core_clk);
    end
    #1;
  endtask

  // Wait until the LLR port has been quiet for a while after the samples ended
  task automatic wait_quiet(input int quiet_cycles);
    wait (!samples_busy);
    rx_word_cycle = core_cycles;
    while (core_cycles < rx_word_cycle + quiet_cycles)
      @(posedge core_clk);
    #1;
  endtask

  // Resets
  // Assert the chosen resets now for the minimum length; hresetn is released 1 ns after an hclk edge, as the system
  // releases it synchronously, so an hresetn pulse is exactly the minimum only when it starts 14 ns after an edge.
  task automatic reset_pulse(input bit core, input bit ahb);
    realtime release_time;
    realtime start_time = $realtime;
    if (core)
      core_rst_n = 1'b0;
    if (ahb)
      hresetn = 1'b0;
    if (ahb)
      release_time = next_hclk_edge(start_time + RESET_MIN_NS - 1.0) + 1.0;
    else
      release_time = start_time + RESET_MIN_NS;
    #(release_time - $realtime);
    if (core)
      core_rst_n = 1'b1;
    if (ahb)
      hresetn = 1'b1;
    valid_in_reset_seen = 1'b0;
  endtask

  task automatic wait_core_out_of_reset(input string what);
    wait_status(STATUS_CORE_IN_RESET, 1'b0, what);
  endtask

  // Register reset values
  task automatic check_reset_values(input string what);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, what);
    expect_register_soon(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_OVERFLOW_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_CODEWORD_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_TAP_INDEX, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_TAP_RE, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_TAP_IM, 32'hFFFF_FFFF, 32'h0, what);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is %b", what, irq));
  endtask

  task automatic check_counts(input int overruns, input int overflows, input int codewords, input string what);
    expect_register_soon(ADDR_CODEWORD_COUNT, COUNT_MASK, codewords, what);
    expect_register_soon(ADDR_OVERRUN_COUNT, COUNT_MASK, overruns, what);
    expect_register_soon(ADDR_OVERFLOW_COUNT, COUNT_MASK, overflows, what);
  endtask

  task automatic check_irq(input bit expected, input string what);
    repeat (3)
      @(posedge hclk);
    #1;
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // Drive a whole case and compare every word
  task automatic play_case_strict(input string what);
    rx_start(RX_STRICT);
    fork
      play_events();
    join_none
    start_samples(0, sample_delta.size());
    wait_words(expect_data.size(), 4000, what);
    wait_quiet(1500);
    events_cancel = 1'b1;
    if (!events_done)
      fail($sformatf("%s: not every mid-run register write was issued", what));
    if (rx_words != expect_data.size())
      fail($sformatf("%s: %0d LLR words taken, %0d expected", what, rx_words, expect_data.size()));
    $display("[%t] %s: %0d words in %0d codewords taken, %0d differ", $realtime, what, rx_words, rx_codewords,
             rx_mismatches);
  endtask

  // Runs

  // Whole cases at the nominal sample rate
  task automatic test_stream(input bit measure);
    load_case(case_name);
    run_setup();
    play_case_strict(test_name);
    check_counts(info_overruns, 0, expect_codewords, test_name);
    expect_register(ADDR_EVENTS, 32'h7, 32'h1 << EVENT_APPLIED, test_name);
    expect_register(ADDR_STATUS, 32'hFFFF_001F, 32'h1 << STATUS_CORE_ENABLED, test_name);
    if (measure) begin
      real pairs;
      real cycles;
      int  per_symbol;
      if (rx_last_cycle.size() < 2) begin
        fail("throughput needs two codewords at the LLR port");
      end else begin
        pairs      = real'(CODEWORD_LLRS) / real'(case_bits_per_pair);
        cycles     = real'(rx_last_cycle[1] - rx_last_cycle[0]);
        per_symbol = int'(cycles / pairs);
        $display("[%t] %0.0f cycles between codeword ends, %0.1f symbol pairs a codeword", $realtime, cycles, pairs);
        $display("FIGURE cycles_per_symbol %0d", per_symbol);
        if (per_symbol > MAX_CYCLES_PER_SYMBOL)
          fail($sformatf("%0d cycles per symbol, the limit is %0d", per_symbol, MAX_CYCLES_PER_SYMBOL));
        if (per_symbol != info_cycles_per_symbol)
          fail($sformatf("%0d cycles per symbol, the slot is %0d", per_symbol, info_cycles_per_symbol));
      end
    end
  endtask

  // Stop in mid-codeword, disable, re-enable and replay in full
  task automatic test_restart();
    int stop_at;
    load_case(case_name);
    run_setup();
    stop_at = sample_delta.size() * 2 / 5;
    rx_start(RX_STRICT);
    start_samples(0, stop_at);
    wait (!samples_busy);
    core_wait(400);
    $display("[%t] samples stopped at %0d of %0d, in codeword 0; disabling", $realtime, stop_at, sample_delta.size());
    disable_core("disable in mid-codeword");
    core_wait(200);
    if (rx_words != 0)
      fail($sformatf("%0d LLR words of a partial codeword were sent", rx_words));
    rx_start(RX_FORBID);
    run_setup();
    $display("[%t] re-enabled, replaying the case from the start", $realtime);
    play_case_strict(test_name);
    check_counts(info_overruns, 0, expect_codewords, test_name);
  endtask

  // Late and early samples with skipped symbols
  task automatic test_jitter();
    load_case(case_name);
    if (info_overruns <= 0)
      fail("the case skips no symbol, so the overrun path is not exercised");
    run_setup();
    software_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_OVERRUN);
    play_case_strict(test_name);
    check_counts(info_overruns, 0, expect_codewords, test_name);
    expect_register(ADDR_EVENTS, 32'h7, (32'h1 << EVENT_OVERRUN) | (32'h1 << EVENT_APPLIED), "overrun event");
    check_irq(1'b1, "overrun interrupt");
    software_write(ADDR_EVENTS, 32'h1 << EVENT_OVERRUN);
    expect_register(ADDR_EVENTS, 32'h7, 32'h1 << EVENT_APPLIED, "overrun event cleared");
    check_irq(1'b0, "overrun interrupt cleared");
  endtask

  // Two stream cases in one run, with the datapath disabled and enabled between them
  task automatic test_streams();
    string names[2] = '{"qpsk", "mixed"};
    int    codewords = 0;
    foreach (names[i]) begin
      if (i > 0)
        disable_core({"disable before case ", names[i]});
      load_case(names[i]);
      run_setup();
      play_case_strict(names[i]);
      codewords += expect_codewords;
      check_counts(info_overruns, 0, codewords, names[i]);
      expect_register(ADDR_EVENTS, 32'h7, 32'h1 << EVENT_APPLIED, names[i]);
      expect_register(ADDR_STATUS, 32'hFFFF_001F, 32'h1 << STATUS_CORE_ENABLED, names[i]);
    end
  endtask

  // Constructed symbols for the detector's minimums, one configuration a codeword, with skipped fill.
  // Two cases, one for each sign of the channel's r12, with the datapath disabled and enabled between them.
  task automatic test_detector();
    string       names[2] = '{"detector", "detector_negative"};
    logic [31:0] status;
    int          applied;
    int          overruns = 0;
    int          codewords = 0;

    foreach (names[i]) begin
      if (i > 0)
        disable_core({"disable before case ", names[i]});
      load_case(names[i]);
      if (event_sample.size() == 0 || info_overruns <= 0)
        fail({names[i], ": the case needs configuration changes and skipped symbols"});
      applied = (info_applied_codeword.size() > 0) ? info_applied_codeword[$] : -1;
      run_setup();
      play_case_strict(names[i]);
      overruns += info_overruns;
      codewords += expect_codewords;
      check_counts(overruns, 0, codewords, names[i]);
      expect_register(ADDR_EVENTS, 32'h7, (32'h1 << EVENT_OVERRUN) | (32'h1 << EVENT_APPLIED), names[i]);
      ahb_read(ADDR_STATUS, status);
      $display("[%t] %s: STATUS %08x, applied codeword %0d", $realtime, names[i], status, status[31:16]);
      if (status[31:16] != 16'(applied))
        fail($sformatf("%s: APPLIED_CODEWORD is %0d, expected %0d", names[i], status[31:16], applied));
      if (status[STATUS_CONFIG_PENDING] || !status[STATUS_CORE_ENABLED])
        fail($sformatf("%s: STATUS %08x at the end: expected enabled and nothing pending", names[i], status));
    end
  endtask

  // Configuration change in mid-codeword
  task automatic test_modchange();
    int          boundary_codeword;
    int          boundary_samples;
    int          expected_codeword;
    logic [31:0] status;

    load_case(case_name);
    if (event_sample.size() == 0)
      fail("the case has no mid-run register write");
    run_setup();
    expect_register(ADDR_STATUS, 32'hFFFF_0000, 32'h0, "applied codeword after enable");

    // Find where the change must take effect
    boundary_codeword = 0;
    if (event_sample.size() > 0)
      boundary_codeword = (event_sample[0] / 2) * case_bits_per_pair / CODEWORD_LLRS + 1;
    boundary_samples = 2 * ((boundary_codeword * CODEWORD_LLRS + case_bits_per_pair - 1) / case_bits_per_pair);
    expected_codeword = (info_applied_codeword.size() > 0) ? info_applied_codeword[$] : -1;
    if (expected_codeword != boundary_codeword)
      fail($sformatf("info.txt gives applied codeword %0d, the event at sample %0d implies %0d", expected_codeword,
                     (event_sample.size() > 0) ? event_sample[0] : -1, boundary_codeword));
    $display("[%t] new configuration expected from codeword %0d (sample %0d)", $realtime, boundary_codeword,
             boundary_samples);

    play_case_strict(test_name);

    // Pending until the boundary
    if (event_apply_samples < 0)
      fail("the event's APPLY was not seen to finish");
    else if (event_apply_samples + 64 < boundary_samples) begin
      if (!event_apply_status[STATUS_CONFIG_PENDING])
        fail($sformatf("STATUS %08x after the mid-codeword APPLY: CONFIG_PENDING is not set", event_apply_status));
      if (event_apply_status[31:16] != 16'h0)
        fail($sformatf("STATUS %08x after the mid-codeword APPLY: APPLIED_CODEWORD changed early", event_apply_status));
    end

    ahb_read(ADDR_STATUS, status);
    $display("[%t] STATUS %08x: applied codeword %0d", $realtime, status, status[31:16]);
    if (status[31:16] != 16'(boundary_codeword))
      fail($sformatf("APPLIED_CODEWORD is %0d, expected %0d", status[31:16], boundary_codeword));
    if (status[STATUS_CONFIG_PENDING] || !status[STATUS_CORE_ENABLED])
      fail($sformatf("STATUS %08x after the change: expected enabled and nothing pending", status));
    check_counts(info_overruns, 0, expect_codewords, test_name);
  endtask

  // Back-pressure until a whole codeword is discarded
  task automatic test_backpressure();
    int first_pass;
    int release_at;

    load_case(case_name);
    if (expect_codewords < 2)
      fail("back-pressure needs a case of two codewords or more");
    first_pass = samples_through_codeword(1);
    run_setup();
    software_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_OVERFLOW);

    // Fill both buffers with llr_ready low
    rx_expected.delete();
    rx_expected.push_back(0);
    rx_expected.push_back(1);
    for (int c = 0; c < expect_codewords; c++)
      rx_expected.push_back(c);
    ready_mode = READY_LOW;
    rx_start(RX_GAPS);
    $display("[%t] pass 1: samples 0 to %0d with llr_ready low", $realtime, first_pass - 1);
    start_samples(0, first_pass);
    wait (!samples_busy);
    core_wait(8 * info_cycles_per_symbol + 300);
    if (rx_words != 0)
      fail($sformatf("%0d words taken with llr_ready low", rx_words));

    // Restart while both buffers hold unread codewords
    disable_core("disable with both buffers full");
    run_setup();
    release_at = 2 * 64;
    $display("[%t] pass 2: whole case, codeword 0 must be discarded; llr_ready random from sample %0d", $realtime,
             release_at);
    start_samples(0, sample_delta.size());
    wait (samples_driven >= release_at);
    core_wait(200);
    ready_percent = 60;
    ready_mode    = READY_RANDOM;
    wait_quiet(5000);

    // Whole codewords in order, one missing
    $display("[%t] %0d codewords taken, %0d missing", $realtime, rx_codewords, rx_missing);
    if (rx_in_codeword != 0)
      fail($sformatf("a partial codeword of %0d words was sent", rx_in_codeword));
    if (rx_missing != 1 || rx_next != rx_expected.size())
      fail($sformatf("%0d codewords missing and %0d of %0d expected ones accounted for; expected exactly pass 2's codeword 0 missing",
                     rx_missing, rx_next, rx_expected.size()));
    check_counts(info_overruns, rx_missing, rx_codewords, test_name);
    expect_register(ADDR_EVENTS, 32'h1 << EVENT_OVERFLOW, 32'h1 << EVENT_OVERFLOW, "overflow event");
    check_irq(1'b1, "overflow interrupt");
    software_write(ADDR_EVENTS, 32'h1 << EVENT_OVERFLOW);
    expect_register(ADDR_EVENTS, 32'h1 << EVENT_OVERFLOW, 32'h0, "overflow event cleared");
    check_irq(1'b0, "overflow interrupt cleared");
    ready_mode = READY_HIGH;
  endtask

  // core_rst_n alone in mid-traffic
  task automatic test_core_reset();
    realtime     start_time;
    logic [31:0] status;
    bit          in_reset_seen = 1'b0;
    int          reads = 0;

    load_case(case_name);
    run_setup();
    rx_start(RX_STRICT);
    start_samples(0, sample_delta.size());
    wait (rx_words >= 150 || !samples_busy);
    if (rx_words < 150)
      fail("the case ended before its first codeword was leaving");

    // Reset while samples arrive and words leave
    @(posedge core_clk);
    #3;
    $display("[%t] core_rst_n asserted after %0d words, at sample %0d", $realtime, rx_words, samples_driven);
    start_time = $realtime;
    core_rst_n = 1'b0;
    rx_mode    = RX_FORBID;

    // Registers keep answering during the reset
    while ($realtime < start_time + RESET_MIN_NS - 5.0 * HCLK_PERIOD_NS) begin
      ahb_read(ADDR_STATUS, status);
      reads++;
      if (status[STATUS_CORE_IN_RESET]) begin
        in_reset_seen = 1'b1;
        if (status[31:16] != 16'h0 || status[STATUS_CORE_ENABLED] || status[STATUS_CONFIG_PENDING])
          fail($sformatf("STATUS %08x in core reset: core fields must read 0", status));
      end
    end
    halt_samples();
    #(start_time + RESET_MIN_NS - $realtime);
    core_rst_n = 1'b1;
    $display("[%t] core_rst_n released after %0.1f ns, %0d STATUS reads answered", $realtime, $realtime - start_time,
             reads);

    // Access in the first cycle after the reset
    fork
      begin
        #(next_hclk_edge($realtime) + 1.0 - $realtime);
        ahb_claim();
        sequence_write[0] = 1'b0;
        sequence_addr[0]  = ADDR_STATUS;
        ahb_sequence(1, 1'b1);
        ahb_free();
        if (sequence_rdata[0][STATUS_CORE_IN_RESET])
          in_reset_seen = 1'b1;
      end
      begin
        @(posedge core_clk);
        #1;
        smp_valid = 1'b1;
        smp_data  = sample_value[0];
        @(posedge core_clk);
        #1;
        smp_valid = 1'b0;
      end
    join

    // Core comes back disabled with cleared status
    wait_core_out_of_reset("after core reset");
    if (!in_reset_seen)
      fail("STATUS.CORE_IN_RESET was never seen during the core reset");
    expect_register(ADDR_STATUS, 32'hFFFF_0013, 32'h0, "core state after core reset");
    check_counts(0, 0, 0, "counts after core reset");
    expect_register(ADDR_EVENTS, 32'h3, 32'h0, "no event from the first status after core reset");

    // Samples while disabled are dropped
    start_samples(0, 64);
    wait (!samples_busy);
    core_wait(300);

    // Reload and replay in full
    run_setup();
    play_case_strict(test_name);
    check_counts(info_overruns, 0, expect_codewords, test_name);
  endtask

  // hresetn alone in mid-traffic
  task automatic test_ahb_reset();
    logic [31:0] status;

    load_case(case_name);
    run_setup();
    software_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_APPLIED);
    check_irq(1'b1, "APPLIED interrupt before the reset");
    rx_start(RX_STRICT);
    fork
      play_events();
    join_none
    start_samples(0, sample_delta.size());
    wait (samples_driven >= sample_delta.size() * 9 / 20);

    // Reset the register side alone, with a write attempted inside it
    ahb_claim();
    @(posedge hclk);
    #(10.0 * HCLK_PERIOD_NS + 1.0 - RESET_MIN_NS);
    $display("[%t] hresetn asserted at sample %0d, %0d words taken", $realtime, samples_driven, rx_words);
    fork
      reset_pulse(1'b0, 1'b1);
      begin
        #(2.0 * HCLK_PERIOD_NS);
        sequence_write[0] = 1'b1;
        sequence_addr[0]  = ADDR_IRQ_ENABLE;
        sequence_wdata[0] = 32'h7;
        ahb_sequence(1, 1'b0);
      end
    join
    $display("[%t] hresetn released", $realtime);

    // Write and read back in the first cycle after it
    sequence_write[0] = 1'b1;
    sequence_addr[0]  = ADDR_CONFIG;
    sequence_wdata[0] = case_config;
    sequence_write[1] = 1'b0;
    sequence_addr[1]  = ADDR_CONFIG;
    ahb_sequence(2, 1'b1);
    ahb_free();
    if ((sequence_rdata[1] & CONFIG_MASK) !== (case_config & CONFIG_MASK))
      fail($sformatf("CONFIG written in the first cycle after hresetn reads back %08x, expected %08x", sequence_rdata[1],
                     case_config & CONFIG_MASK));

    // Register side is back at reset, the core runs on
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "write during hresetn must be ignored");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after hresetn");
    expect_register(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after hresetn");
    check_irq(1'b0, "interrupt after hresetn");
    wait_status(STATUS_CORE_ENABLED, 1'b1, "core still enabled after hresetn");
    expect_register(ADDR_STATUS, 32'h0000_001D, 32'h0, "STATUS after hresetn");

    wait_words(expect_data.size(), 4000, test_name);
    wait_quiet(1500);
    events_cancel = 1'b1;
    $display("[%t] %s: %0d words in %0d codewords taken, %0d differ", $realtime, test_name, rx_words, rx_codewords,
             rx_mismatches);
    if (rx_words != expect_data.size())
      fail($sformatf("%0d LLR words taken, %0d expected", rx_words, expect_data.size()));
    check_counts(info_overruns, 0, expect_codewords, test_name);
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_CORE_ENABLED])
      fail($sformatf("STATUS %08x: the core stopped", status));
    check_scan_mode_resets();
  endtask

  // Both resets while scan_mode is 1, from an enabled and idle core
  // scan_mode changes only while core_clk, hclk and scan_clk are all low, so the clock muxes make no edge.
  task automatic check_scan_mode_resets();
    logic [31:0] status;

    software_write(ADDR_IRQ_ENABLE, 32'h5);
    do
      @(negedge core_clk);
    while (hclk !== 1'b0);
    scan_mode = 1'b1;
    $display("[%t] scan_mode set, both resets asserted", $realtime);
    #(HCLK_PERIOD_NS);
    reset_pulse(1'b1, 1'b1);
    #(HCLK_PERIOD_NS);
    do
      @(negedge core_clk);
    while (hclk !== 1'b0);
    scan_mode = 1'b0;
    $display("[%t] scan_mode cleared", $realtime);

    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "IRQ_ENABLE after resets in scan mode");
    expect_register(ADDR_CONFIG, CONFIG_MASK, case_config, "CONFIG after resets in scan mode");
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_CORE_IN_RESET] || !status[STATUS_CORE_ENABLED])
      fail($sformatf("STATUS %08x after resets in scan mode: the core was reset", status));
    check_counts(info_overruns, 0, expect_codewords, "counts after resets in scan mode");
  endtask

  // Both resets from a random state
  task automatic test_both_resets();
    int cycles;

    check_reset_values("reset values after power-up");

    // Random traffic
    cycles = random_range(2000, 6000);
    $display("[%t] random traffic for %0d cycles", $realtime, cycles);
    software_write(ADDR_CONFIG, xorshift(random_state));
    software_write(ADDR_IRQ_ENABLE, xorshift(random_state));
    for (int i = 0; i < 3; i++) begin
      software_write(ADDR_TAP_INDEX, xorshift(random_state) & 32'h3B);
      software_write(ADDR_TAP_RE, xorshift(random_state));
      software_write(ADDR_TAP_IM, xorshift(random_state));
      software_write(ADDR_CTRL, 32'h1 << CTRL_TAP_WRITE);
    end
    software_write(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_APPLY));
    ready_percent = 50;
    ready_mode    = READY_RANDOM;
    samples_busy  = 1'b1;
    fork
      play_random_samples();
    join_none
    for (int i = 0; i < 4; i++) begin
      #(real'(random_range(100, 2000)));
      ahb_write(ADDR_CONFIG, xorshift(random_state) | 32'h0000_0A00);
      ahb_write(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_APPLY));
    end
    core_wait(cycles);
    #(real'(random_range(0, 997)) / 10.0);

    // Both resets together
    $display("[%t] both resets asserted", $realtime);
    rx_start(RX_FORBID);
    ahb_claim();
    reset_pulse(1'b1, 1'b1);
    sequence_write[0] = 1'b0;
    sequence_addr[0]  = ADDR_ID;
    ahb_sequence(1, 1'b1);
    ahb_free();
    if (sequence_rdata[0] !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the resets: %08x", sequence_rdata[0]));
    ready_mode = READY_HIGH;
    halt_samples();
    wait_core_out_of_reset("after both resets");
    check_reset_values("reset values after both resets");

    // Normal operation
    load_case(case_name);
    run_setup();
    play_case_strict(test_name);
    check_counts(info_overruns, 0, expect_codewords, test_name);
  endtask

  // Bring the core to enabled, idle, with nothing pending
  task automatic restore_enabled();
    logic [31:0] status;
    software_write(ADDR_CONFIG, case_config);
    software_write(ADDR_CTRL, 32'h1 << CTRL_APPLY);
    wait_status(STATUS_CORE_ENABLED, 1'b0, "disable before a trial");
    software_write(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_APPLY));
    wait_status(STATUS_CORE_ENABLED, 1'b1, "enable before a trial");
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_CONFIG_PENDING])
      fail($sformatf("STATUS %08x: a configuration is pending after the enable", status));
  endtask

  // One reset placed in an APPLY handshake: kind 0 core_rst_n, 1 hresetn, 2 both
  bit trial_received = 1'b0;

  task automatic apply_reset_trial(input int kind, input real offset);
    logic [31:0] status;
    string       names [3] = '{"core_rst_n", "hresetn", "both resets"};

    restore_enabled();
    ahb_write(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_APPLY));
    #(offset);
    reset_pulse(kind != 1, kind != 0);

    // Handshakes finish; after hresetn the core fields read 0 until the first status copy
    wait_core_out_of_reset($sformatf("%s at %0.1f ns into APPLY", names[kind], offset));
    wait_status(STATUS_APPLY_BUSY, 1'b0, $sformatf("APPLY after %s at %0.1f ns", names[kind], offset));
    if (kind == 1)
      wait_status(STATUS_CORE_ENABLED, 1'b1, $sformatf("hresetn at %0.1f ns into APPLY: core configuration kept",
                                                       offset));
    wait_status(STATUS_TAP_BUSY, 1'b0, $sformatf("tap handshake after %s at %0.1f ns", names[kind], offset));
    core_wait(20);
    ahb_read(ADDR_STATUS, status);

    // Old or new configuration, never a cleared one
    case (kind)
      0: begin
        if (status[STATUS_CORE_ENABLED] && status[STATUS_CONFIG_PENDING])
          fail($sformatf("core_rst_n at %0.1f ns: STATUS %08x, a configuration taken after reset must load at once",
                         offset, status));
        if (status[STATUS_CORE_ENABLED])
          trial_received = 1'b1;
        else
          trial_received = 1'b0;
      end
      1: begin
        if (!status[STATUS_CORE_ENABLED])
          fail($sformatf("hresetn at %0.1f ns into APPLY: STATUS %08x, the core lost its configuration", offset,
                         status));
        if (status[STATUS_CONFIG_PENDING])
          trial_received = 1'b1;
        else
          trial_received = 1'b0;
      end
      default: begin
        if (status[STATUS_CORE_ENABLED] || status[STATUS_CONFIG_PENDING])
          fail($sformatf("both resets at %0.1f ns into APPLY: STATUS %08x, expected disabled", offset, status));
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after both resets");
        trial_received = 1'b0;
      end
    endcase
    if (kind != 0)
      expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, $sformatf("CTRL after %s", names[kind]));
  endtask

  // Resets in each cycle of an APPLY handshake
  task automatic test_apply_resets();
    realtime     start_time;
    realtime     busy_ns;
    logic [31:0] status;
    int          trials = 0;
    int          outcome_dropped [3];
    int          outcome_received [3];
    real         steps [3];
    real         firsts [3];
    string       names [3];

    load_case(case_name);
    run_setup();

    // Measure the handshake
    restore_enabled();
    ahb_write(ADDR_CTRL, (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_APPLY));
    start_time = $realtime;
    do
      ahb_read(ADDR_STATUS, status);
    while (status[STATUS_APPLY_BUSY] && $realtime < start_time + 4000.0);
    busy_ns = $realtime - start_time;
    $display("[%t] APPLY handshake busy for about %0.0f ns; STATUS %08x", $realtime, busy_ns, status);
    if (busy_ns > 32.0 * HCLK_PERIOD_NS + 3.0 * HCLK_PERIOD_NS)
      fail($sformatf("APPLY busy for %0.0f ns, more than 32 hclk cycles", busy_ns));
    if (!status[STATUS_CONFIG_PENDING])
      fail($sformatf("STATUS %08x: an APPLY while enabled and idle must stay pending until symbol 0", status));

    // Kinds: core_rst_n alone, hresetn alone, both
    // hresetn is released on an hclk edge, so it lasts exactly the minimum from 13 ns after the write's edge and up to
    // 12 ns more from the earlier placements, which fall before the core can see the request.
    names  = '{"core_rst_n", "hresetn", "both resets"};
    steps  = '{13.9, HCLK_PERIOD_NS, 7.1};
    firsts = '{0.0, 13.0 - HCLK_PERIOD_NS, 0.0};
    for (int kind = 0; kind < 3; kind++) begin
      outcome_dropped[kind] = 0;
      outcome_received[kind] = 0;
      for (real offset = firsts[kind]; offset <= busy_ns + 60.0; offset += steps[kind]) begin
        if (offset < 0.0 && kind == 1) begin
          for (real early = 1.0; early < 13.0; early += 4.0) begin
            apply_reset_trial(kind, early);
            if (trial_received)
              outcome_received[kind]++;
            else
              outcome_dropped[kind]++;
            trials++;
          end
          continue;
        end
        apply_reset_trial(kind, offset);
        if (trial_received)
          outcome_received[kind]++;
        else
          outcome_dropped[kind]++;
        trials++;
      end
      $display("[%t] %s in the APPLY handshake: %0d placements, %0d left the core without the new configuration and %0d with it", $realtime,
               names[kind], outcome_dropped[kind] + outcome_received[kind], outcome_dropped[kind], outcome_received[kind]);
    end
    $display("[%t] %0d reset placements done", $realtime, trials);

    // Full case afterwards
    software_write(ADDR_CONFIG, case_config);
    disable_core("disable before the replay");
    run_setup();
    play_case_strict(test_name);
  endtask

  // Register access
  task automatic test_registers();
    logic [31:0] patterns [4];
    logic [11:0] unmapped [12];
    logic [11:0] writable [5];
    logic [31:0] masks [5];
    logic [31:0] status;

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h400, 12'h800, 12'h804, 12'h808, 12'h824,
                 12'hFFC};
    writable = '{ADDR_CONFIG, ADDR_IRQ_ENABLE, ADDR_TAP_INDEX, ADDR_TAP_RE, ADDR_TAP_IM};
    masks    = '{CONFIG_MASK, IRQ_ENABLE_MASK, TAP_INDEX_MASK, TAP_VALUE_MASK, TAP_VALUE_MASK};

    load_case(case_name);
    check_reset_values("reset values");

    // Read and write
    foreach (patterns[p])
      foreach (writable[r]) begin
        ahb_write(writable[r], patterns[p]);
        expect_register(writable[r], 32'hFFFF_FFFF, patterns[p] & masks[r], $sformatf("pattern %08x", patterns[p]));
      end
    foreach (writable[r])
      ahb_write(writable[r], 32'h1234_5678 ^ (32'h1111_1111 * r));

    // Read-only registers ignore writes
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDR_OVERFLOW_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDR_CODEWORD_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDR_EVENTS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    expect_register(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF, 32'h0, "OVERRUN_COUNT after a write");
    expect_register(ADDR_OVERFLOW_COUNT, 32'hFFFF_FFFF, 32'h0, "OVERFLOW_COUNT after a write");
    expect_register(ADDR_CODEWORD_COUNT, 32'hFFFF_FFFF, 32'h0, "CODEWORD_COUNT after a write");
    expect_register(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS: a W1C write never sets");

    // Unmapped addresses read 0 and alias nothing
    foreach (unmapped[u]) begin
      ahb_write(unmapped[u], 32'hFFFF_FFFF);
      expect_register(unmapped[u], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    foreach (writable[r])
      expect_register(writable[r], 32'hFFFF_FFFF, (32'h1234_5678 ^ (32'h1111_1111 * r)) & masks[r],
                      "after writes to unmapped addresses");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writes to unmapped addresses");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writes to unmapped addresses");

    // Only aligned word writes are taken; reads return the word for any size
    ahb_write(ADDR_IRQ_ENABLE, 32'h5);
    ahb_claim();
    sequence_write[0] = 1'b1;
    sequence_addr[0]  = ADDR_IRQ_ENABLE;
    sequence_wdata[0] = 32'h2;
    sequence_size[0]  = 3'b000;
    sequence_write[1] = 1'b1;
    sequence_addr[1]  = ADDR_IRQ_ENABLE | 12'h2;
    sequence_wdata[1] = 32'h2;
    sequence_write[2] = 1'b0;
    sequence_addr[2]  = ADDR_IRQ_ENABLE | 12'h2;
    sequence_size[2]  = 3'b001;
    ahb_sequence(3, 1'b0);
    ahb_free();
    if (sequence_rdata[2] !== 32'h5)
      fail($sformatf("halfword read of IRQ_ENABLE after byte and unaligned writes: %08x, expected 00000005",
                     sequence_rdata[2]));

    // Bursts are taken beat by beat
    ahb_claim();
    sequence_burst = 1'b1;
    for (int beat = 0; beat < 3; beat++) begin
      sequence_write[beat] = 1'b1;
      sequence_addr[beat]  = ADDR_TAP_INDEX + 12'(4 * beat);
      sequence_wdata[beat] = 32'h0001_2315 * (beat + 1);
    end
    ahb_sequence(3, 1'b0);
    sequence_burst = 1'b1;
    for (int beat = 0; beat < 3; beat++) begin
      sequence_write[beat] = 1'b0;
      sequence_addr[beat]  = ADDR_TAP_INDEX + 12'(4 * beat);
    end
    ahb_sequence(3, 1'b0);
    ahb_free();
    for (int beat = 0; beat < 3; beat++)
      if (sequence_rdata[beat] !== ((32'h0001_2315 * (beat + 1)) & masks[2 + beat]))
        fail($sformatf("burst beat %0d reads %08x, expected %08x", beat, sequence_rdata[beat],
                       (32'h0001_2315 * (beat + 1)) & masks[2 + beat]));

    // ENABLE alone sends nothing
    ahb_write(ADDR_CTRL, 32'h1 << CTRL_ENABLE);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL.ENABLE");
    core_wait(40);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "ENABLE without APPLY");
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);

    // Set-up, with APPLY busy seen in the cycle after the write
    foreach (setup_addr[i]) begin
      if (setup_addr[i] == ADDR_CTRL && setup_data[i][CTRL_APPLY]) begin
        ahb_claim();
        sequence_write[0] = 1'b1;
        sequence_addr[0]  = ADDR_CTRL;
        sequence_wdata[0] = setup_data[i];
        sequence_write[1] = 1'b0;
        sequence_addr[1]  = ADDR_CTRL;
        sequence_write[2] = 1'b0;
        sequence_addr[2]  = ADDR_STATUS;
        ahb_sequence(3, 1'b0);
        ahb_free();
        if (!sequence_rdata[1][CTRL_APPLY] || !sequence_rdata[2][STATUS_APPLY_BUSY])
          fail($sformatf("CTRL %08x and STATUS %08x right after APPLY: busy not shown", sequence_rdata[1],
                         sequence_rdata[2]));
        wait_status(STATUS_APPLY_BUSY, 1'b0, "APPLY handshake");
      end else begin
        software_write(setup_addr[i], setup_data[i]);
      end
    end
    wait_status(STATUS_CORE_ENABLED, 1'b1, "core enabled after set-up");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after APPLY");

    // APPLIED event and interrupt
    expect_register(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h1 << EVENT_APPLIED, "APPLIED event");
    check_irq(1'b0, "no interrupt enabled");

    // Wait states of another slave hold our address phase, while hwdata carries the other slave's data
    ahb_claim();
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    haddr  = ADDR_IRQ_ENABLE;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    other_ready = 1'b0;
    hwdata      = 32'h4;
    hsel        = 1'b1;
    repeat (3) begin
      @(posedge hclk);
      #1;
      if (irq !== 1'b0)
        fail("IRQ_ENABLE took another slave's data while hready was low");
    end
    other_ready = 1'b1;
    @(posedge hclk);
    #1;
    ahb_idle();
    hwdata = 32'h0;
    repeat (3) begin
      @(posedge hclk);
      #1;
      if (irq !== 1'b0)
        fail("IRQ_ENABLE took another slave's data while hready was low");
    end
    ahb_free();
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "write held by another slave's wait states");

    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    check_irq(1'b0, "other interrupts enabled");
    ahb_write(ADDR_IRQ_ENABLE, 32'h4);
    check_irq(1'b1, "APPLIED interrupt");
    ahb_write(ADDR_EVENTS, 32'h3);
    expect_register(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h1 << EVENT_APPLIED, "W1C of other bits");
    check_irq(1'b1, "APPLIED interrupt held");
    ahb_write(ADDR_EVENTS, 32'h4);
    expect_register(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "W1C of APPLIED");
    check_irq(1'b0, "APPLIED interrupt cleared");
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);

    // Tap writes while enabled are dropped
    for (int index = 0; index < 64; index++) begin
      if (index[3:0] > 4'd11)
        continue;
      ahb_write(ADDR_TAP_INDEX, index);
      ahb_write(ADDR_TAP_RE, 32'h1FFFF);
      ahb_write(ADDR_TAP_IM, 32'h20000);
      ahb_claim();
      sequence_write[0] = 1'b1;
      sequence_addr[0]  = ADDR_CTRL;
      sequence_wdata[0] = (32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_TAP_WRITE);
      sequence_write[1] = 1'b0;
      sequence_addr[1]  = ADDR_STATUS;
      ahb_sequence(2, 1'b0);
      ahb_free();
      if (!sequence_rdata[1][STATUS_TAP_BUSY])
        fail($sformatf("STATUS %08x right after TAP_WRITE: TAP_BUSY not shown", sequence_rdata[1]));
      wait_status(STATUS_TAP_BUSY, 1'b0, "tap write while enabled");
    end
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after tap writes");
    $display("[%t] 48 tap writes issued while enabled; the case must still match", $realtime);

    play_case_strict(test_name);
    check_counts(info_overruns, 0, expect_codewords, test_name);
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_CORE_ENABLED])
      fail($sformatf("STATUS %08x at the end", status));
  endtask

  // Watchdog
  initial begin
    wait (configured);
    #(WATCHDOG_NS);
    stop_bench($sformatf("watchdog: the test did not finish within %0.1f us", WATCHDOG_NS / 1000.0));
  end

  // Test sequence
  bit test_started = 1'b0;

  initial begin
    string default_case;

    $timeformat(-6, 3, " us", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("set=%s", set_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0)
      core_period_ns = 13.333;
    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    ready_state  = ready_state ^ (32'(seed) * 32'h85EB_CA6B);
    filler_state = filler_state ^ (32'(seed) * 32'hC2B2_AE35);
    if (test_name == "both_resets")
      hclk_phase_ns = 1.0 + real'(random_range(0, 1700)) / 100.0;

    case (test_name)
      "workload", "qpsk", "qam16", "mixed", "jitter", "modchange", "detector": default_case = test_name;
      "backpressure":                                              default_case = "workload";
      default:                                                     default_case = "short";
    endcase
    if ($value$plusargs("case=%s", case_name) == 0)
      case_name = default_case;

    $display("[%t] test %s, case set %s, core_clk %0.3f ns, hclk %0.1f ns from %0.2f ns, seed %0d", $realtime, test_name,
             set_name, core_period_ns, HCLK_PERIOD_NS, hclk_phase_ns, seed);
    configured = 1'b1;

    // Both resets from power-up, acting before the first clock edge
    #0.5;
    reset_pulse(1'b1, 1'b1);
    wait_core_out_of_reset("after power-up reset");

    case (test_name)
      "workload", "qpsk", "qam16", "mixed", "streams", "detector", "jitter", "backpressure", "modchange", "core_reset",
      "ahb_reset", "both_resets", "apply_resets", "registers":
        test_started = 1'b1;
      default:
        stop_bench($sformatf("unknown test %s", test_name));
    endcase
  end

  // Each run in a process of its own, which keeps the compiled bench small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_stream(1'b1);
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "qpsk" || test_name == "mixed") begin
      test_stream(1'b0);
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "streams") begin
      test_streams();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "detector") begin
      test_detector();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "qam16") begin
      test_restart();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "jitter") begin
      test_jitter();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "modchange") begin
      test_modchange();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apply_resets") begin
      test_apply_resets();
      finish_bench();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_bench();
    end
  end

endmodule
