`timescale 1ns/1ps

// Self-checking top-level testbench of the line store
module line_store_tb;
  import line_store_model_pkg::*;
  import line_store_bench_pkg::*;

  localparam int PROGRESS_BOUND = 32;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int REPORT_LIMIT = 40;
  localparam int APB_TIMEOUT = 400;
`ifdef SYNC_JITTER
  // one more edge when the model lets the rst_n synchronizer miss one
  localparam int RESET_DELAY = 5;
`else
  localparam int RESET_DELAY = 4;
`endif
  localparam int FORWARD_DISTANCE = 2;
  localparam int CTU_PORT_CYCLES = 32;
  localparam int RESPONSE_CREDITS = 4;
  localparam int SNAPSHOT_CYCLES = 4;
  localparam int EDGE_WRITE_CYCLES = 3;
  localparam int FIFTH_ROW_WRITES = 6;

  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] CONTROL_ADDRESS = 12'h004;
  localparam bit [11:0] COMMAND_ADDRESS = 12'h008;
  localparam bit [11:0] STATUS_ADDRESS = 12'h00C;
  localparam bit [11:0] ERRORS_ADDRESS = 12'h010;
  localparam bit [11:0] COUNTER_BASE = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h4C53_0100;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_000F;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  int     lag = 1;
  real    period_ns = 0.943;
  real    high_ns;
  real    low_ns;
  longint max_cycles = 60000;

  // clocks and resets
  logic   clk = 0;
  logic   pclk = 0;
  logic   rst_n = 0;
  logic   presetn = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  bit     reset_active = 1;
  int     reset_edges = 0;
  bit     presetn_seen = 1;
  int     pclk_since_release = 0;
  int     pclk_in_reset = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    // split the period on whole picoseconds so that the two halves add up exactly
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // APB clock, started off the main clock's grid
  initial begin
    #1.37;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    presetn_seen <= !presetn;
    pclk_since_release <= presetn ? pclk_since_release + 1 : 0;
    pclk_in_reset <= presetn ? 0 : pclk_in_reset + 1;
  end

  // Port agents

  typedef struct {
    request_t request;
    int       gap;
    int       mark;
    int       tag;
    bit       timed;
  } item_t;

  function automatic item_t make_item(request_t r);
    item_t item;
    item.request = r;
    item.gap = 0;
    item.mark = -1;
    item.tag = -1;
    item.timed = 0;
    return item;
  endfunction

  function automatic request_t blank_request();
    request_t r;
    r.read = 0;
    r.write = 0;
    r.release_op = 0;
    r.release_ctu = 0;
    r.count = 0;
    r.left = 0;
    r.ctu_odd = 0;
    r.tile_edge = 0;
    r.last = 0;
    r.group = 0;
    r.data = '0;
    return r;
  endfunction

  // One request port as the bench drives it
  class port_agent;
    item_t       queue[$];
    item_t       current;
    bit          holding;
    bit          presenting;
    int          wait_cycles;
    int          progress;
    int          stall;
    int unsigned accepted;
    longint      last_transfer;

    function new();
      flush();
      progress = -1;
      accepted = 0;
      last_transfer = 0;
    endfunction

    function void flush();
      queue.delete();
      holding = 0;
      presenting = 0;
      wait_cycles = 0;
      stall = 0;
    endfunction

    function bit busy();
      return holding || presenting || queue.size() != 0;
    endfunction
  endclass

  // Ports of the four partitions
  logic         recon_valid      [COLUMNS];
  logic         recon_ready      [COLUMNS];
  logic         recon_left       [COLUMNS];
  logic         recon_ctu_odd    [COLUMNS];
  logic         recon_tile_edge  [COLUMNS];
  logic         recon_last       [COLUMNS];
  logic [8:0]   recon_group      [COLUMNS];
  logic [345:0] recon_data       [COLUMNS];

  logic         pred_req_valid       [COLUMNS];
  logic         pred_req_ready       [COLUMNS];
  logic         pred_req_read        [COLUMNS];
  logic         pred_req_release     [COLUMNS];
  logic         pred_req_release_ctu [COLUMNS];
  logic [4:0]   pred_req_count       [COLUMNS];
  logic         pred_req_left        [COLUMNS];
  logic         pred_req_ctu_odd     [COLUMNS];
  logic [8:0]   pred_req_group       [COLUMNS];
  logic         pred_rsp_valid       [COLUMNS];
  logic         pred_rsp_ready       [COLUMNS];
  logic [185:0] pred_rsp_data        [COLUMNS];

  logic         filter_req_valid       [COLUMNS];
  logic         filter_req_ready       [COLUMNS];
  logic         filter_req_read        [COLUMNS];
  logic         filter_req_write       [COLUMNS];
  logic         filter_req_release     [COLUMNS];
  logic         filter_req_release_ctu [COLUMNS];
  logic [4:0]   filter_req_count       [COLUMNS];
  logic         filter_req_left        [COLUMNS];
  logic         filter_req_ctu_odd     [COLUMNS];
  logic         filter_req_tile_edge   [COLUMNS];
  logic         filter_req_last        [COLUMNS];
  logic [8:0]   filter_req_group       [COLUMNS];
  logic [119:0] filter_req_data        [COLUMNS];
  logic         filter_rsp_valid       [COLUMNS];
  logic         filter_rsp_ready       [COLUMNS];
  logic [429:0] filter_rsp_data        [COLUMNS];

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 0;
  logic [143:0] scan_in = '0;
  logic [143:0] scan_out;

`define LINE_STORE_COLUMN_PORTS(n) \
    .pipe``n``_recon_valid           (recon_valid[n]), \
    .pipe``n``_recon_ready           (recon_ready[n]), \
    .pipe``n``_recon_left            (recon_left[n]), \
    .pipe``n``_recon_ctu_odd         (recon_ctu_odd[n]), \
    .pipe``n``_recon_tile_edge       (recon_tile_edge[n]), \
    .pipe``n``_recon_last            (recon_last[n]), \
    .pipe``n``_recon_group           (recon_group[n]), \
    .pipe``n``_recon_data            (recon_data[n]), \
    .pipe``n``_pred_req_valid        (pred_req_valid[n]), \
    .pipe``n``_pred_req_ready        (pred_req_ready[n]), \
    .pipe``n``_pred_req_read         (pred_req_read[n]), \
    .pipe``n``_pred_req_release      (pred_req_release[n]), \
    .pipe``n``_pred_req_release_ctu  (pred_req_release_ctu[n]), \
    .pipe``n``_pred_req_count        (pred_req_count[n]), \
    .pipe``n``_pred_req_left         (pred_req_left[n]), \
    .pipe``n``_pred_req_ctu_odd      (pred_req_ctu_odd[n]), \
    .pipe``n``_pred_req_group        (pred_req_group[n]), \
    .pipe``n``_pred_rsp_valid        (pred_rsp_valid[n]), \
    .pipe``n``_pred_rsp_ready        (pred_rsp_ready[n]), \
    .pipe``n``_pred_rsp_data         (pred_rsp_data[n]), \
    .filter``n``_req_valid           (filter_req_valid[n]), \
    .filter``n``_req_ready           (filter_req_ready[n]), \
    .filter``n``_req_read            (filter_req_read[n]), \
    .filter``n``_req_write           (filter_req_write[n]), \
    .filter``n``_req_release         (filter_req_release[n]), \
    .filter``n``_req_release_ctu     (filter_req_release_ctu[n]), \
    .filter``n``_req_count           (filter_req_count[n]), \
    .filter``n``_req_left            (filter_req_left[n]), \
    .filter``n``_req_ctu_odd         (filter_req_ctu_odd[n]), \
    .filter``n``_req_tile_edge       (filter_req_tile_edge[n]), \
    .filter``n``_req_last            (filter_req_last[n]), \
    .filter``n``_req_group           (filter_req_group[n]), \
    .filter``n``_req_data            (filter_req_data[n]), \
    .filter``n``_rsp_valid           (filter_rsp_valid[n]), \
    .filter``n``_rsp_ready           (filter_rsp_ready[n]), \
    .filter``n``_rsp_data            (filter_rsp_data[n]),

  line_store dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    `LINE_STORE_COLUMN_PORTS(0)
    `LINE_STORE_COLUMN_PORTS(1)
    `LINE_STORE_COLUMN_PORTS(2)
    `LINE_STORE_COLUMN_PORTS(3)
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`undef LINE_STORE_COLUMN_PORTS

  // Bench state
  line_store_model model = new();
  bench_random     stimulus;
  bench_random     noise;
  bench_random     bus_noise;
  port_agent       agents[COLUMNS][3];
  int              errors = 0;

  class column_program;
    ctu_t      ctus[$];
    bit [31:0] above_written[$];
    bit [31:0] right_written[$];
  endclass

  column_program programs[COLUMNS];
  process        workers[$];
  int            turn[COLUMNS];
  int            gate_column[COLUMNS] = '{-1, -1, -1, -1};
  int            gate_mark[COLUMNS];
  int            gate_delay[COLUMNS];
  int            parts_done[COLUMNS];
  bit            column_running[COLUMNS];
  bit            column_off[COLUMNS];
  int            rsp_ready_percent = 100;
  bit            rsp_hold = 0;
  int            gap_percent = 0;
  bit            simple_reads = 0;
  bit            repeat_fetch = 0;

  // checks and figures
  bit              progress_check[COLUMNS];
  bit              busy_window[COLUMNS];
  longint          busy_cycles[COLUMNS];
  longint          busy_transfers[COLUMNS];
  burst_stat       bursts[int];
  int              open_bursts[$];
  longint          tag_cycle[int];
  longint          tag_response[int];
  int              next_tag = 0;
  longint          last_activity = 0;
  bit              pred_hold[COLUMNS];
  bit              filter_hold[COLUMNS];
  logic [185:0]    pred_hold_data[COLUMNS];
  logic [429:0]    filter_hold_data[COLUMNS];
  bit              first_cycle_check = 0;
  bit              error_stream = 0;
  bit              write_stream = 0;
  int unsigned     snapshot_bound[COLUMNS][3];
  longint          snapshot_write_cycle = -1;
  int              recon_stall_max[COLUMNS];
  int              recon_stall_run[COLUMNS];
  int              waiting_at[int];
  int              recon_stall_at[int];

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic string port_name(int port);
    case (port)
      RECON_PORT: return "reconstruction";
      PRED_PORT: return "prediction";
      default: return "filter";
    endcase
  endfunction

  function automatic int new_tag();
    return next_tag++;
  endfunction

  function automatic int new_burst(int col, int port, int size, bit fetch);
    int tag = new_tag();
    burst_stat b = new(col, port, size, fetch);
    bursts[tag] = b;
    return tag;
  endfunction

  initial begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int p = 0; p < 3; p++)
        agents[c][p] = new();
      programs[c] = new();
      turn[c] = 0;
      column_running[c] = 0;
      column_off[c] = 0;
      progress_check[c] = 0;
      busy_window[c] = 0;
      busy_cycles[c] = 0;
      busy_transfers[c] = 0;
      pred_hold[c] = 0;
      filter_hold[c] = 0;
      recon_stall_max[c] = 0;
      recon_stall_run[c] = 0;
      recon_valid[c] = 0;
      pred_req_valid[c] = 0;
      filter_req_valid[c] = 0;
      pred_rsp_ready[c] = 0;
      filter_rsp_ready[c] = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Port driver and monitor. Inputs change at the falling edge of clk and
  // every output is sampled a quarter period later, which decides the
  // transfers of the next rising edge.
  // ---------------------------------------------------------------------

  // Fields that the request does not use get random values
  function automatic request_t scramble(int port, request_t r);
    bit [31:0] bits = noise.next();
    bit edge_used;
    if (port == RECON_PORT) begin
      if (!r.left)
        r.tile_edge = bits[0];
      if (!r.left || !r.tile_edge)
        r.last = bits[1];
      return r;
    end
    if (!r.release_op || r.read)
      r.release_ctu = bits[2];
    if (!r.release_op || r.read || !r.release_ctu)
      r.count = bits[7:3];
    if (port == FILTER_PORT) begin
      edge_used = r.left && (r.write || (r.release_op && !r.read));
      if (!edge_used)
        r.tile_edge = bits[8];
      if (!edge_used || !r.tile_edge)
        r.last = bits[9];
      if (!r.write)
        r.data = {11{noise.next()}};
    end
    return r;
  endfunction

  function automatic void advance(port_agent a, int port);
    if (reset_active || a.presenting)
      return;
    if (!a.holding && a.queue.size() != 0) begin
      a.current = a.queue.pop_front();
      a.current.request = scramble(port, a.current.request);
      a.holding = 1;
      a.wait_cycles = a.current.gap;
    end
    if (a.holding) begin
      if (a.wait_cycles > 0) begin
        a.wait_cycles--;
      end else begin
        a.holding = 0;
        a.presenting = 1;
      end
    end
  endfunction

  task automatic drive_ports();
    for (int col = 0; col < COLUMNS; col++) begin
      port_agent a;
      request_t r;
      bit [31:0] idle = noise.next();

      // reconstruction
      a = agents[col][RECON_PORT];
      advance(a, RECON_PORT);
      r = a.presenting ? a.current.request : blank_request();
      if (!a.presenting) begin
        r.group = idle[8:0];
        r.left = idle[9];
        r.tile_edge = idle[10];
        r.last = idle[11];
        r.data = {11{idle}};
      end
      recon_valid[col] = a.presenting;
      recon_left[col] = r.left;
      recon_ctu_odd[col] = r.ctu_odd;
      recon_tile_edge[col] = r.tile_edge;
      recon_last[col] = r.last;
      recon_group[col] = r.group;
      recon_data[col] = r.data;

      // prediction request
      a = agents[col][PRED_PORT];
      advance(a, PRED_PORT);
      r = a.presenting ? a.current.request : blank_request();
      if (!a.presenting) begin
        r.read = idle[12];
        r.release_op = idle[13];
        r.group = idle[24:16];
      end
      pred_req_valid[col] = a.presenting;
      pred_req_read[col] = r.read;
      pred_req_release[col] = r.release_op;
      pred_req_release_ctu[col] = r.release_ctu;
      pred_req_count[col] = r.count;
      pred_req_left[col] = r.left;
      pred_req_ctu_odd[col] = r.ctu_odd;
      pred_req_group[col] = r.group;

      // filter request
      a = agents[col][FILTER_PORT];
      advance(a, FILTER_PORT);
      r = a.presenting ? a.current.request : blank_request();
      if (!a.presenting) begin
        r.read = idle[14];
        r.write = idle[15];
        r.group = idle[31:23];
        r.data = {11{~idle}};
      end
      filter_req_valid[col] = a.presenting;
      filter_req_read[col] = r.read;
      filter_req_write[col] = r.write;
      filter_req_release[col] = r.release_op;
      filter_req_release_ctu[col] = r.release_ctu;
      filter_req_count[col] = r.count;
      filter_req_left[col] = r.left;
      filter_req_ctu_odd[col] = r.ctu_odd;
      filter_req_tile_edge[col] = r.tile_edge;
      filter_req_last[col] = r.last;
      filter_req_group[col] = r.group;
      filter_req_data[col] = r.data[119:0];

      pred_rsp_ready[col] = !rsp_hold && noise.chance(rsp_ready_percent);
      filter_rsp_ready[col] = !rsp_hold && noise.chance(rsp_ready_percent);
    end
  endtask

  function automatic void request_taken(int col, int port, longint now);
    port_agent a = agents[col][port];
    item_t item = a.current;
    a.presenting = 0;
    a.accepted++;
    a.stall = 0;
    a.last_transfer = now;
    last_activity = now;
    if (item.mark > a.progress)
      a.progress = item.mark;
    if (item.tag >= 0) begin
      tag_cycle[item.tag] = now;
      if (waiting_at.exists(item.tag)) begin
        waiting_at[item.tag] = model.waiting_writes(col);
        recon_stall_at[item.tag] = agents[col][RECON_PORT].stall;
      end
      if (bursts.exists(item.tag)) begin
        burst_stat b = bursts[item.tag];
        if (b.first < 0) begin
          b.first = now;
          open_bursts.push_back(item.tag);
        end
        b.last = now;
        if (b.port == port)
          b.transfers++;
      end
    end
    if (busy_window[col] && recon_valid[col] && pred_req_valid[col] && filter_req_valid[col])
      busy_transfers[col]++;
    case (port)
      RECON_PORT: model.recon_write(col, item.request);
      PRED_PORT: model.pred_request(col, item.request, now, item.timed, item.tag);
      default: model.filter_request(col, item.request, now, item.timed, item.tag);
    endcase
  endfunction

  function automatic void response_taken(int tag, longint now);
    last_activity = now;
    if (tag < 0)
      return;
    tag_response[tag] = now;
    if (bursts.exists(tag)) begin
      burst_stat b = bursts[tag];
      b.responses++;
      b.last_response = now;
    end
  endfunction

  task automatic sample_ports();
    longint now = cycle + 1;
    // A reset takes effect at most RESET_DELAY cycles after rst_n falls.
    // Transfers at those edges may be lost, so none is judged or counted.
    // From the next edge until rst_n rises nothing may be accepted or returned.
    bit reset_window = !rst_n && reset_edges < RESET_DELAY;
    bit in_reset = !rst_n && reset_edges >= RESET_DELAY;

    for (int col = 0; col < COLUMNS; col++) begin
      bit busy_all;
      int tag;
      string fault;

      if (!reset_window) begin
        if ($isunknown({recon_ready[col], pred_req_ready[col], filter_req_ready[col],
                        pred_rsp_valid[col], filter_rsp_valid[col]}))
          fail($sformatf("column %0d: a ready or response valid is unknown", col));
      end
      if (in_reset) begin
        if (recon_ready[col] !== 1'b0 || pred_req_ready[col] !== 1'b0 || filter_req_ready[col] !== 1'b0)
          fail($sformatf("column %0d: request ready high at edge %0d after rst_n fell (recon %b, pred %b, filter %b)",
                         col, reset_edges + 1, recon_ready[col], pred_req_ready[col], filter_req_ready[col]));
        if (pred_rsp_valid[col] !== 1'b0 || filter_rsp_valid[col] !== 1'b0)
          fail($sformatf("column %0d: response valid high at edge %0d after rst_n fell (pred %b, filter %b)",
                         col, reset_edges + 1, pred_rsp_valid[col], filter_rsp_valid[col]));
      end
      if (column_off[col] && (recon_ready[col] === 1'b1 || pred_req_ready[col] === 1'b1 ||
                              filter_req_ready[col] === 1'b1))
        fail($sformatf("column %0d: a request ready is high while the column is disabled", col));

      busy_all = recon_valid[col] && pred_req_valid[col] && filter_req_valid[col];
      if (busy_window[col] && busy_all)
        busy_cycles[col]++;

      if (recon_valid[col] && recon_ready[col] !== 1'b1) begin
        recon_stall_run[col]++;
        if (recon_stall_run[col] > recon_stall_max[col])
          recon_stall_max[col] = recon_stall_run[col];
      end else begin
        recon_stall_run[col] = 0;
      end

      if (reset_window)
        continue;

      // request transfers
      if (recon_valid[col] && recon_ready[col] === 1'b1)
        request_taken(col, RECON_PORT, now);
      if (pred_req_valid[col] && pred_req_ready[col] === 1'b1)
        request_taken(col, PRED_PORT, now);
      if (filter_req_valid[col] && filter_req_ready[col] === 1'b1)
        request_taken(col, FILTER_PORT, now);

      // progress of every waiting request port
      for (int p = 0; p < 3; p++) begin
        port_agent a = agents[col][p];
        if (a.presenting) begin
          a.stall++;
          if (progress_check[col] && a.stall == PROGRESS_BOUND + 1)
            fail($sformatf("column %0d %s port: no transfer for %0d cycles while all ports stream",
                           col, port_name(p), PROGRESS_BOUND));
        end
      end

      // prediction responses
      if (pred_hold[col] && (pred_rsp_valid[col] !== 1'b1 || pred_rsp_data[col] !== pred_hold_data[col]))
        fail($sformatf("column %0d: prediction response changed or dropped before it was taken", col));
      pred_hold[col] = 0;
      if (pred_rsp_valid[col] === 1'b1) begin
        if (model.column[col].pred_expected.size() == 0) begin
          fail($sformatf("column %0d: prediction response valid without a request", col));
        end else if (pred_rsp_ready[col]) begin
          fault = model.check_pred_response(col, pred_rsp_data[col], now, tag);
          if (fault != "")
            fail($sformatf("column %0d: %s", col, fault));
          response_taken(tag, now);
        end else begin
          pred_hold[col] = 1;
          pred_hold_data[col] = pred_rsp_data[col];
        end
      end

      // filter responses
      if (filter_hold[col] && (filter_rsp_valid[col] !== 1'b1 || filter_rsp_data[col] !== filter_hold_data[col]))
        fail($sformatf("column %0d: filter response changed or dropped before it was taken", col));
      filter_hold[col] = 0;
      if (filter_rsp_valid[col] === 1'b1) begin
        if (model.column[col].filter_expected.size() == 0) begin
          fail($sformatf("column %0d: filter response valid without a request", col));
        end else if (filter_rsp_ready[col]) begin
          fault = model.check_filter_response(col, filter_rsp_data[col], now, tag);
          if (fault != "")
            fail($sformatf("column %0d: %s", col, fault));
          response_taken(tag, now);
        end else begin
          filter_hold[col] = 1;
          filter_hold_data[col] = filter_rsp_data[col];
        end
      end
    end

    // isolation of the bursts being measured
    for (int i = open_bursts.size() - 1; i >= 0; i--) begin
      burst_stat b = bursts[open_bursts[i]];
      int col = b.column;
      bit others;
      case (b.port)
        RECON_PORT: others = pred_req_valid[col] || filter_req_valid[col] ||
                             pred_rsp_valid[col] === 1'b1 || filter_rsp_valid[col] === 1'b1;
        PRED_PORT: others = recon_valid[col] || filter_req_valid[col] || filter_rsp_valid[col] === 1'b1;
        default: others = recon_valid[col] || pred_req_valid[col] || pred_rsp_valid[col] === 1'b1;
      endcase
      if (others && !b.fetch)
        b.isolated = 0;
      if (b.transfers >= b.size)
        open_bursts.delete(i);
    end

    if (first_cycle_check) begin
      int presented = 0;
      first_cycle_check = 0;
      for (int col = 0; col < COLUMNS; col++)
        presented += recon_valid[col] + pred_req_valid[col] + filter_req_valid[col];
      if (presented == 0)
        fail("no request was presented in the first cycle after reset");
      else
        $display("NOTE cycle %0d: %0d requests presented in the first cycle after rst_n rose", now, presented);
    end

    if (pending_work() && now - last_activity > WATCHDOG_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles with work pending", WATCHDOG_CYCLES));
      dump_state();
      finish_run();
    end
    if (now > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  endtask

  function automatic void dump_state();
    string names[3] = '{"reconstruction", "prediction", "filter"};
    for (int col = 0; col < COLUMNS; col++) begin
      $display("NOTE column %0d: running %0d, turn %0d, responses owed %0d prediction, %0d filter",
               col, column_running[col], turn[col], model.column[col].pred_expected.size(),
               model.column[col].filter_expected.size());
      for (int p = 0; p < 3; p++) begin
        port_agent a = agents[col][p];
        $display("NOTE   %s: %0d accepted, progress %0d, %0d queued, %s", names[p], a.accepted, a.progress,
                 a.queue.size(), a.presenting ? {"presenting ", request_text(a.current.request)} : "idle");
      end
    end
  endfunction

  function automatic bit pending_work();
    for (int col = 0; col < COLUMNS; col++) begin
      if (column_running[col] || model.column[col].pred_expected.size() != 0 ||
          model.column[col].filter_expected.size() != 0)
        return 1;
      for (int p = 0; p < 3; p++)
        if (agents[col][p].busy())
          return 1;
    end
    return 0;
  endfunction

  initial begin : driver
    @(negedge clk);
    forever begin
      drive_ports();
      #(period_ns / 4);
      sample_ports();
      @(negedge clk);
    end
  end

  // ---------------------------------------------------------------------
  // APB master and monitor
  // ---------------------------------------------------------------------

  // The pclk domain may take two cycles to enter reset after presetn falls,
  // as its synchronizer does; from then on apb_pready must be low.
  initial begin : apb_monitor
    forever begin
      @(negedge pclk);
      #2.5;
      if (pclk_in_reset > 2 && pclk_cycle > 4 && apb_pready !== 1'b0)
        fail("apb_pready is not low while the pclk domain is in reset");
      if (!presetn_seen && pclk_cycle > 4 && $isunknown({apb_pready, apb_pslverr}))
        fail("apb_pready or apb_pslverr is unknown");
    end
  end

  // The counts one pclk cycle and SNAPSHOT_CYCLES clk cycles after the pclk
  // edge that completes a write of the snapshot command, which no snapshot
  // may exceed
  initial begin : snapshot_monitor
    forever begin
      @(posedge pclk);
      if (presetn && apb_psel && apb_penable && apb_pready === 1'b1 && apb_pwrite &&
          apb_paddr == COMMAND_ADDRESS && apb_pwdata[1]) begin
        snapshot_write_cycle = cycle;
        for (int c = 0; c < COLUMNS; c++)
          for (int k = 0; k < 3; k++)
            snapshot_bound[c][k] = '1;
        fork
          begin
            @(posedge pclk);
            repeat (SNAPSHOT_CYCLES) @(posedge clk);
            for (int c = 0; c < COLUMNS; c++) begin
              snapshot_bound[c][0] = model.column[c].recon_count;
              snapshot_bound[c][1] = model.column[c].pred_count;
              snapshot_bound[c][2] = model.column[c].filter_count;
            end
          end
        join_none
      end
    end
  end

  // One APB3 transfer. With aligned set the caller is already at a falling
  // edge of pclk, so the setup phase starts without waiting.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, input bit aligned = 0);
    int waits = 0;
    if (!aligned)
      @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : bus_noise.next();
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #2.5;
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (pclk_since_release > 6 && waits == 1)
        fail($sformatf("APB access to %03h has a wait state outside reset", address));
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_idle();
  endtask

  // Between transfers the address, direction and data are left at random,
  // mostly on the two writable registers
  function automatic void apb_idle();
    bit [31:0] bits = bus_noise.next();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = bits[0];
    case (bits[3:1])
      0, 1, 2: apb_paddr = CONTROL_ADDRESS;
      3, 4: apb_paddr = COMMAND_ADDRESS;
      default: apb_paddr = {bits[13:4], 2'b00};
    endcase
    apb_pwdata = bus_noise.next();
  endfunction

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit error_expected = 0);
    bit [31:0] unused;
    bit slverr;
    apb_access(1, address, data, unused, slverr);
    if (slverr !== error_expected)
      fail($sformatf("APB write of %03h: pslverr %0b, expected %0b", address, slverr, error_expected));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit error_expected = 0);
    bit slverr;
    apb_access(0, address, 0, data, slverr);
    if (slverr !== error_expected)
      fail($sformatf("APB read of %03h: pslverr %0b, expected %0b", address, slverr, error_expected));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] want, string name, bit [31:0] mask = '1);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %s (%03h) reads %08h, expected %08h under mask %08h",
                     name, address, data, want, mask));
  endtask

  task automatic apb_command(int index);
    bit [31:0] status;
    int polls = 0;
    apb_write(COMMAND_ADDRESS, 32'(1) << index);
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls++;
    end while (status[index] && polls < 100);
    if (status[index])
      fail($sformatf("command bit %0d stayed busy", index));
  endtask

  // Applies a column enable and records which columns must hold their readies low
  task automatic apply_control(bit [31:0] control);
    for (int c = 0; c < COLUMNS; c++)
      if (control[c])
        column_off[c] = 0;
    apb_write(CONTROL_ADDRESS, control);
    apb_expect(CONTROL_ADDRESS, control, "CONTROL", 32'h0000_010F);
    apb_command(0);
    for (int c = 0; c < COLUMNS; c++)
      column_off[c] = !control[c];
    apb_expect(STATUS_ADDRESS, {24'h0, control[3:0], 4'h0}, "STATUS", 32'h0000_00F3);
    apb_expect(CONTROL_ADDRESS, control, "CONTROL after the apply", 32'h0000_010F);
    if (control[8])
      model.clear_errors();
  endtask

  function automatic bit [31:0] error_bits();
    bit [31:0] bits = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      bits[2*c] = model.column[c].range_error;
      bits[2*c+1] = model.column[c].empty_error;
    end
    return bits;
  endfunction

  // Takes a snapshot and checks every counter against the transfers seen
  // between the command and the end of busy, and against those soon after
  // the command
  task automatic snapshot_check();
    int unsigned low[COLUMNS][3];
    int unsigned high[COLUMNS][3];
    bit [31:0] errors_low;
    bit [31:0] errors_high;
    bit [31:0] value;
    for (int c = 0; c < COLUMNS; c++) begin
      low[c][0] = model.column[c].recon_count;
      low[c][1] = model.column[c].pred_count;
      low[c][2] = model.column[c].filter_count;
    end
    errors_low = error_bits();
    apb_command(1);
    errors_high = error_bits();
    for (int c = 0; c < COLUMNS; c++) begin
      high[c][0] = model.column[c].recon_count;
      high[c][1] = model.column[c].pred_count;
      high[c][2] = model.column[c].filter_count;
    end
    for (int c = 0; c < COLUMNS; c++)
      for (int k = 0; k < 3; k++) begin
        apb_read(COUNTER_BASE + 12'(16 * c + 4 * k), value);
        if (value < low[c][k] || value > high[c][k])
          fail($sformatf("%s_COUNT%0d reads %0d, expected %0d to %0d",
                         k == 0 ? "RECON" : k == 1 ? "PRED" : "FILTER", c, value, low[c][k], high[c][k]));
        else if (value > snapshot_bound[c][k])
          fail($sformatf("%s_COUNT%0d reads %0d, more than the %0d counted a pclk cycle and %0d clk cycles after the command",
                         k == 0 ? "RECON" : k == 1 ? "PRED" : "FILTER", c, value, snapshot_bound[c][k],
                         SNAPSHOT_CYCLES));
      end
    apb_read(ERRORS_ADDRESS, value);
    if ((value & ~errors_high) != 0 || (errors_low & ~value) != 0)
      fail($sformatf("ERRORS reads %08h, expected %08h", value, errors_high));
  endtask

  // ---------------------------------------------------------------------
  // Request builders
  // ---------------------------------------------------------------------

  function automatic item_t recon_item(bit left, bit odd, int group);
    request_t r = blank_request();
    r.left = left;
    r.ctu_odd = odd;
    r.group = group;
    r.data = stimulus.record();
    return make_item(r);
  endfunction

  function automatic item_t read_item(bit left, bit odd, int group, bit release_op);
    request_t r = blank_request();
    r.read = 1;
    r.release_op = release_op;
    r.left = left;
    r.ctu_odd = odd;
    r.group = group;
    return make_item(r);
  endfunction

  function automatic item_t release_item(bit left, bit odd, int group, int groups = 1);
    request_t r = blank_request();
    r.release_op = 1;
    r.release_ctu = groups > 1;
    r.count = groups - 1;
    r.left = left;
    r.ctu_odd = odd;
    r.group = group;
    return make_item(r);
  endfunction

  function automatic item_t filter_write_item(bit left, bit odd, int group);
    request_t r = blank_request();
    r.write = 1;
    r.left = left;
    r.ctu_odd = odd;
    r.group = group;
    r.data = stimulus.record();
    return make_item(r);
  endfunction

  function automatic void shuffle(ref int order[$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = stimulus.below(i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
  endfunction

  // Releases of n groups from first, as single releases or release_ctu
  // requests that never cross a block of 32
  task automatic add_release(ref item_t q[$], input bit left, input bit odd, input int first, input int n);
    if (n <= 0)
      return;
    if (stimulus.chance(25)) begin
      for (int i = 0; i < n; i++)
        q.push_back(release_item(left, odd, first + i));
      return;
    end
    while (n > 0) begin
      int room = 32 - first % 32;
      int take = n < room ? n : room;
      if (take > 2 && stimulus.chance(30))
        take = 1 + stimulus.below(take - 1);
      q.push_back(release_item(left, odd, first, take));
      first += take;
      n -= take;
    end
  endtask

  // Reads of n groups that together release each group once. For the
  // filter, combine adds a write of the group to some reads: the above
  // row's own group, or in the left column the same group of half odd.
  task automatic add_reads(ref item_t q[$], input int port, input bit left, input bit odd, input int first,
                           input int n, input bit simple, input bit combine, input int write_limit,
                           ref bit [31:0] written);
    int order[$];
    int held[$];
    int style = simple ? 0 : stimulus.below(4);
    for (int i = 0; i < n; i++)
      order.push_back(first + i);
    if (style == 2)
      shuffle(order);
    foreach (order[i]) begin
      int g = order[i];
      bit release_now = style == 0 || style == 2 || (style == 3 && stimulus.chance(50));
      item_t item = read_item(left, odd, g, release_now);
      if (!release_now)
        held.push_back(g);
      if (port == FILTER_PORT && combine && g - first < write_limit && stimulus.chance(50)) begin
        item.request.write = 1;
        item.request.data = stimulus.record();
        written[g - first] = 1;
      end
      q.push_back(item);
    end
    if (style == 1) begin
      repeat (1 + stimulus.below(3))
        q.push_back(read_item(left, odd, first + stimulus.below(n), 0));
      add_release(q, left, odd, first, n);
    end else if (style == 3) begin
      shuffle(held);
      foreach (held[i])
        q.push_back(release_item(left, odd, held[i]));
    end
  endtask

  function automatic void add_gaps(ref item_t q[$]);
    foreach (q[i])
      if (stimulus.chance(gap_percent))
        q[i].gap = 1 + stimulus.below(3);
  endfunction

  // Agents are always changed through a handle: Verilator 5.046 drops earlier
  // entries when a queue member of an indexed class array is pushed in a loop.
  function automatic void push_items(int col, int port, ref item_t q[$], input int mark);
    port_agent a = agents[col][port];
    if (q.size() == 0)
      return;
    add_gaps(q);
    if (mark >= 0)
      q[q.size()-1].mark = mark;
    foreach (q[i])
      a.queue.push_back(q[i]);
  endfunction

  // ---------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit column_idle(int col);
    for (int p = 0; p < 3; p++)
      if (agents[col][p].busy())
        return 0;
    return model.column[col].pred_expected.size() == 0 && model.column[col].filter_expected.size() == 0;
  endfunction

  task automatic wait_idle(int col);
    while (!column_idle(col))
      @(posedge clk);
  endtask

  task automatic wait_progress(int col, int port, int mark);
    while (agents[col][port].progress < mark)
      @(posedge clk);
  endtask

  // One burst of a serialized CTU: it starts when its turn has come and the
  // partition is idle, and hands the turn on once its responses are back.
  task automatic run_slot(int col, int c, int slot, int port, ref item_t q[$], input bit measured);
    port_agent a = agents[col][port];
    int id = c * 8 + slot;
    int target;
    while (turn[col] != id)
      @(posedge clk);
    wait_idle(col);
    if (q.size() != 0) begin
      bit single = q.size() == 32;
      foreach (q[i])
        if (q[i].request.release_ctu)
          single = 0;
      if (measured && single) begin
        int tag = new_burst(col, port, 32, 0);
        foreach (q[i]) begin
          q[i].tag = tag;
          q[i].timed = q[i].request.read;
        end
      end
      target = a.accepted + q.size();
      q[q.size()-1].mark = c * 8 + 7;
      foreach (q[i])
        a.queue.push_back(q[i]);
      while (a.accepted < target)
        @(posedge clk);
      wait_idle(col);
      wait_cycles(8);
    end
    turn[col] = id + 1;
  endtask

  // ---------------------------------------------------------------------
  // Decoding programs: one tile-column decoder per partition, with the
  // pipe's prediction and reconstruction ports and the filter
  // ---------------------------------------------------------------------

  function automatic void build_program(int col, picture_t pictures[$]);
    column_program plan = new();
    foreach (pictures[p]) begin
      picture_t pic = pictures[p];
      for (int row = 0; row < pic.rows; row++)
        for (int x = 0; x < pic.width[col]; x++) begin
          ctu_t u;
          u.picture = p;
          u.row = row;
          u.x = x;
          u.width = pic.width[col];
          u.above_groups = pic.ctu_groups;
          u.left_groups = row == pic.rows - 1 ? pic.last_row_groups : pic.ctu_groups;
          u.above_reads = row != 0 && row != pic.slice_row;
          u.last_row = row == pic.rows - 1;
          u.edge_west = x == u.width - 1 && pic.filter_edge[col];
          u.edge_east = x == 0 && col > 0 && pic.filter_edge[col-1];
          u.serialized = pic.serialized;
          u.quadrants = pic.quadrants;
          u.late_release = pic.late_release && u.edge_east;
          if (u.width * u.above_groups > ABOVE_GROUPS)
            $fatal(1, "picture %0d is wider than a tile column", p);
          plan.ctus.push_back(u);
          plan.above_written.push_back(0);
          plan.right_written.push_back(0);
        end
    end
    programs[col] = plan;
  endfunction

  // Free CTUs after serialized ones start once the last turn has passed
  task automatic wait_start(int col, int c);
    if (c > 0 && programs[col].ctus[c-1].serialized && !programs[col].ctus[c].serialized)
      while (turn[col] < c * 8)
        @(posedge clk);
  endtask

  task automatic pred_program(int col);
    for (int c = 0; c < programs[col].ctus.size(); c++) begin
      ctu_t u = programs[col].ctus[c];
      bit odd = c % 2;
      int base = u.x * u.above_groups;
      bit [31:0] unused = 0;
      item_t left[$];
      item_t above[$];
      item_t all[$];
      wait_start(col, c);

      if (!u.above_reads)
        add_release(above, 0, odd, base, u.above_groups);
      else
        add_reads(above, PRED_PORT, 0, odd, base, u.above_groups, u.serialized || simple_reads, 0, 0, unused);
      if (u.above_reads && !u.serialized && u.x + 1 < u.width && stimulus.chance(50))
        repeat (2)
          above.push_back(read_item(0, odd, base + u.above_groups + stimulus.below(4), 0));

      if (u.quadrants) begin
        // left neighbours in the upper and lower quadrants, before and after
        // the CTU writes the upper half of its right column
        if (u.x != 0) begin
          for (int g = 0; g < u.left_groups; g++)
            if (g < LEFT_GROUPS / 2 || g % 4 == 1)
              above.push_back(read_item(1, odd, g, 0));
        end
        push_items(col, PRED_PORT, above, c * 8 + 1);
        wait_progress(col, RECON_PORT, c * 8 + 1);
        if (u.x != 0) begin
          for (int g = 0; g < u.left_groups; g++)
            if (g >= LEFT_GROUPS / 2 || g % 4 == 2)
              left.push_back(read_item(1, odd, g, 0));
        end
        add_release(left, 1, odd, 0, LEFT_GROUPS);
        push_items(col, PRED_PORT, left, c * 8 + 7);
        continue;
      end

      // every reader releases all 32 left groups, whatever the CTU's height
      if (u.x == 0) begin
        add_release(left, 1, odd, 0, LEFT_GROUPS);
      end else begin
        add_reads(left, PRED_PORT, 1, odd, 0, u.left_groups, u.serialized || simple_reads, 0, 0, unused);
        add_release(left, 1, odd, u.left_groups, LEFT_GROUPS - u.left_groups);
      end

      if (u.serialized) begin
        run_slot(col, c, 0, PRED_PORT, left, u.x != 0);
        run_slot(col, c, 1, PRED_PORT, above, u.above_reads);
      end else if (u.late_release) begin
        // the left column behind an edge fetch is released only after the
        // CTU's own writes have been accepted
        push_items(col, PRED_PORT, above, c * 8 + 7);
        wait_progress(col, RECON_PORT, c * 8 + 7);
        push_items(col, PRED_PORT, left, -1);
      end else begin
        if (stimulus.chance(50)) begin
          all = {left, above};
        end else begin
          all = {above, left};
        end
        push_items(col, PRED_PORT, all, c * 8 + 7);
      end
    end
  endtask

  // CTU c writes the right column that the next CTU's edge fetch replaces,
  // and sends none of it east, so its writes may come in any order
  function automatic bit fetch_follows(int col, int c);
    return c + 1 < programs[col].ctus.size() && programs[col].ctus[c+1].edge_east &&
           !programs[col].ctus[c].edge_west && !programs[col].ctus[c].serialized &&
           !programs[col].ctus[c].quadrants;
  endfunction

  task automatic recon_program(int col, bit first_ungated);
    for (int c = 0; c < programs[col].ctus.size(); c++) begin
      ctu_t u = programs[col].ctus[c];
      bit odd = c % 2;
      int base = u.x * u.above_groups;
      item_t bottom[$];
      item_t right[$];
      item_t all[$];
      int order[$];
      wait_start(col, c);

      for (int i = 0; i < u.above_groups; i++)
        order.push_back(base + i);
      if (!u.serialized && stimulus.chance(30))
        shuffle(order);
      foreach (order[i])
        bottom.push_back(recon_item(0, odd, order[i]));
      for (int g = 0; g < LEFT_GROUPS; g++) begin
        item_t item = recon_item(1, odd, g);
        item.request.tile_edge = u.edge_west;
        item.request.last = u.edge_west && g == LEFT_GROUPS - 1;
        right.push_back(item);
      end

      if (u.serialized) begin
        run_slot(col, c, 4, RECON_PORT, bottom, 1);
        run_slot(col, c, 5, RECON_PORT, right, 1);
      end else if (u.quadrants) begin
        item_t first_half[$];
        for (int g = 0; g < LEFT_GROUPS / 2; g++)
          first_half.push_back(right[g]);
        for (int g = LEFT_GROUPS / 2; g < LEFT_GROUPS; g++)
          all.push_back(right[g]);
        all = {all, bottom};
        wait_progress(col, PRED_PORT, c * 8 + 1);
        push_items(col, RECON_PORT, first_half, c * 8 + 1);
        wait_progress(col, PRED_PORT, c * 8 + 7);
        push_items(col, RECON_PORT, all, c * 8 + 7);
      end else if (fetch_follows(col, c)) begin
        // group 0 last, so that the next CTU's edge fetch of group 0 can
        // meet the write before it reaches the macros
        wait_progress(col, PRED_PORT, c * 8 + 7);
        right.reverse();
        all = {bottom, right};
        push_items(col, RECON_PORT, all, c * 8 + 7);
      end else begin
        if (!(first_ungated && c == 0))
          wait_progress(col, PRED_PORT, c * 8 + 7);
        if ((first_ungated && c == 0) || stimulus.chance(50))
          all = {right, bottom};
        else
          all = {bottom, right};
        push_items(col, RECON_PORT, all, c * 8 + 7);
      end
    end
  endtask

  // The filter's sao and fctx writes of CTU c that no combined request made
  function automatic void filter_writes(int col, int c, ref item_t above[$], ref item_t right[$]);
    ctu_t u = programs[col].ctus[c];
    bit odd = c % 2;
    int base = u.x * u.above_groups;
    for (int i = 0; i < u.above_groups; i++)
      if (!programs[col].above_written[c][i])
        above.push_back(filter_write_item(0, odd, base + i));
    for (int g = 0; g < u.left_groups; g++)
      if (!programs[col].right_written[c][g]) begin
        item_t item = filter_write_item(1, odd, g);
        item.request.tile_edge = u.edge_west;
        item.request.last = u.edge_west && g == u.left_groups - 1;
        right.push_back(item);
      end
  endfunction

  task automatic filter_program(int col, int filter_lag);
    column_program plan = programs[col];
    int pending = -1;
    for (int c = 0; c < programs[col].ctus.size(); c++) begin
      ctu_t u = programs[col].ctus[c];
      bit odd = c % 2;
      int base = u.x * u.above_groups;
      bit [31:0] above_written = 0;
      bit [31:0] right_written = 0;
      item_t left[$];
      item_t above[$];
      item_t all[$];
      item_t writes_above[$];
      item_t writes_right[$];
      wait_start(col, c);
      if (!u.serialized && c - filter_lag >= 0)
        wait_progress(col, RECON_PORT, (c - filter_lag) * 8 + 7);

      // left neighbour column, through the edge store for the first CTU of a
      // tile row whose west edge is filtered
      if (u.x == 0 && u.edge_east) begin
        int tag = new_burst(col, FILTER_PORT, u.left_groups, 1);
        int again = repeat_fetch ? stimulus.below(LEFT_GROUPS - 2) : -1;
        bit [31:0] unused = 0;
        item_t reads[$];
        item_t item;
        if (stimulus.chance(50)) begin
          // a fetch of one group ahead of the fetch of the whole range
          if (again >= 0) begin
            item = release_item(1, odd, again);
            item.request.tile_edge = 1;
            left.push_back(item);
          end
          item = release_item(1, odd, 0, LEFT_GROUPS);
          item.request.tile_edge = 1;
          item.request.last = 1;
          left.push_back(item);
        end else begin
          // the group fetched again reads the same row, which only the last fetch frees
          for (int g = 0; g < LEFT_GROUPS; g++) begin
            item = release_item(1, odd, g);
            item.request.tile_edge = 1;
            item.request.last = g == LEFT_GROUPS - 1;
            left.push_back(item);
            if (again >= 0 && g == again + 1) begin
              item = release_item(1, odd, again);
              item.request.tile_edge = 1;
              left.push_back(item);
            end
          end
        end
        add_reads(reads, FILTER_PORT, 1, odd, 0, u.left_groups, 1, 0, 0, unused);
        foreach (left[i])
          left[i].tag = tag;
        foreach (reads[i])
          reads[i].tag = tag;
        left = {left, reads};
        add_release(left, 1, odd, u.left_groups, LEFT_GROUPS - u.left_groups);
      end else if (u.edge_west && !u.serialized && !u.quadrants && stimulus.chance(50)) begin
        // The right column goes east in requests that also release the same
        // left group. With write set, tile_edge makes no edge fetch.
        for (int g = 0; g < u.left_groups && u.x != 0; g++)
          left.push_back(read_item(1, odd, g, 0));
        for (int g = 0; g < LEFT_GROUPS; g++) begin
          item_t item = release_item(1, odd, g);
          if (g < u.left_groups) begin
            item.request.write = 1;
            item.request.data = stimulus.record();
            item.request.tile_edge = 1;
            item.request.last = g == u.left_groups - 1;
            right_written[g] = 1;
          end
          left.push_back(item);
        end
      end else if (u.x == 0) begin
        add_release(left, 1, odd, 0, LEFT_GROUPS);
      end else begin
        add_reads(left, FILTER_PORT, 1, odd, 0, u.left_groups, u.serialized || simple_reads,
                  !u.serialized && !u.edge_west, u.left_groups, right_written);
        add_release(left, 1, odd, u.left_groups, LEFT_GROUPS - u.left_groups);
      end

      if (!u.above_reads)
        add_release(above, 0, odd, base, u.above_groups);
      else
        add_reads(above, FILTER_PORT, 0, odd, base, u.above_groups, u.serialized || simple_reads,
                  !u.serialized, u.above_groups, above_written);
      plan.above_written[c] = above_written;
      plan.right_written[c] = right_written;

      if (u.serialized) begin
        run_slot(col, c, 2, FILTER_PORT, left, u.x != 0);
        run_slot(col, c, 3, FILTER_PORT, above, u.above_reads);
        filter_writes(col, c, writes_above, writes_right);
        run_slot(col, c, 6, FILTER_PORT, writes_above, 1);
        run_slot(col, c, 7, FILTER_PORT, writes_right, 1);
        continue;
      end

      // Reads of CTU c run one CTU ahead of the writes of CTU c - 1, except
      // before an edge fetch, which then follows the writes of its groups.
      if (pending >= 0 && fetch_follows(col, pending)) begin
        filter_writes(col, pending, writes_above, writes_right);
        writes_right.reverse();
        all = {writes_above, writes_right};
        push_items(col, FILTER_PORT, all, -1);
        pending = -1;
      end
      all = {left, above};
      push_items(col, FILTER_PORT, all, c * 8 + 7);
      if (pending >= 0) begin
        filter_writes(col, pending, writes_above, writes_right);
        all = {writes_above, writes_right};
        push_items(col, FILTER_PORT, all, -1);
      end
      pending = c;
    end
    if (pending >= 0) begin
      item_t writes_above[$];
      item_t writes_right[$];
      item_t all[$];
      filter_writes(col, pending, writes_above, writes_right);
      all = {writes_above, writes_right};
      push_items(col, FILTER_PORT, all, -1);
    end
  endtask

  task automatic wait_gate(int col);
    if (gate_column[col] >= 0) begin
      wait_progress(gate_column[col], RECON_PORT, gate_mark[col]);
      wait_cycles(gate_delay[col]);
    end
  endtask

  // The last of a column's three programs to end waits for the column to
  // drain and marks it done
  task automatic program_done(int col);
    parts_done[col]++;
    if (parts_done[col] == 3) begin
      wait_idle(col);
      column_running[col] = 0;
    end
  endtask

  // Starts the decoding programs of columns first to last, each once its
  // gate has opened. Every fork sits directly in the loop and copies what it
  // needs: Verilator 5.046 shares the arguments of a task between concurrent
  // calls when the task forks processes that use them.
  task automatic start_columns(int filter_lag, bit first_ungated, int first = 0, int last = COLUMNS - 1);
    for (int col = first; col <= last; col++) begin
      column_running[col] = 1;
      turn[col] = 0;
      parts_done[col] = 0;
      fork
        automatic int c = col;
        begin
          workers.push_back(process::self());
          wait_gate(c);
          pred_program(c);
          program_done(c);
        end
      join_none
      fork
        automatic int c = col;
        automatic bit u = first_ungated;
        begin
          workers.push_back(process::self());
          wait_gate(c);
          recon_program(c, u);
          program_done(c);
        end
      join_none
      fork
        automatic int c = col;
        automatic int l = filter_lag;
        begin
          workers.push_back(process::self());
          wait_gate(c);
          filter_program(c, l);
          program_done(c);
        end
      join_none
    end
  endtask

  task automatic start_decode(picture_t pictures[$], int filter_lag, bit first_ungated = 0);
    for (int col = 0; col < COLUMNS; col++)
      build_program(col, pictures);
    start_columns(filter_lag, first_ungated);
  endtask

  task automatic wait_columns();
    for (int col = 0; col < COLUMNS; col++)
      while (column_running[col])
        @(posedge clk);
  endtask

  // Mark of the reconstruction port once the given CTU row of a column is written
  function automatic int row_done_mark(int col, int rows);
    foreach (programs[col].ctus[c]) begin
      if (programs[col].ctus[c].picture == 0 && programs[col].ctus[c].row == rows - 1 &&
          programs[col].ctus[c].x == programs[col].ctus[c].width - 1)
        return c * 8 + 7;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // All ports of a partition streaming: reads of groups whose bits are set
  // and writes of groups already released, so nothing waits on a bit
  // ---------------------------------------------------------------------

  task automatic busy_program(int col, int rounds, bit with_left);
    port_agent recon_agent = agents[col][RECON_PORT];
    port_agent pred_agent = agents[col][PRED_PORT];
    port_agent filter_agent = agents[col][FILTER_PORT];
    for (int round = 0; round < rounds; round++) begin
      item_t pred[$];
      item_t filter[$];
      item_t recon[$];
      for (int block = 0; block < ABOVE_GROUPS / 32; block++) begin
        pred.push_back(release_item(0, 0, block * 32, 32));
        filter.push_back(release_item(0, 0, block * 32, 32));
      end
      push_items(col, PRED_PORT, pred, -1);
      push_items(col, FILTER_PORT, filter, -1);
      wait_idle(col);
      wait_cycles(16);
      for (int g = 0; g < 64; g++)
        recon.push_back(recon_item(0, 0, g));
      push_items(col, RECON_PORT, recon, -1);
      wait_idle(col);
      wait_cycles(16);

      pred.delete();
      filter.delete();
      recon.delete();
      for (int i = 0; i < ABOVE_GROUPS - 64; i++) begin
        item_t item;
        if (with_left && round > 0 && i % 4 == 3)
          pred.push_back(read_item(1, 1, i % 32, 0));
        else
          pred.push_back(read_item(0, 0, i % 64, 0));
        item = read_item(0, 0, (i * 5) % 64, 0);
        item.request.write = 1;
        item.request.data = stimulus.record();
        if (with_left && round > 0 && i % 4 == 1)
          item = read_item(1, 1, (i * 3) % 32, 0);
        filter.push_back(item);
        recon.push_back(recon_item(0, 0, 64 + i));
        if (with_left && round == 0 && i % 14 == 13 && i / 14 < 32)
          recon.push_back(recon_item(1, 0, i / 14));
      end
      progress_check[col] = 1;
      busy_window[col] = 1;
      foreach (pred[i])
        pred_agent.queue.push_back(pred[i]);
      foreach (filter[i])
        filter_agent.queue.push_back(filter[i]);
      foreach (recon[i])
        recon_agent.queue.push_back(recon[i]);
      wait_idle(col);
      busy_window[col] = 0;
      progress_check[col] = 0;
      wait_cycles(8);
    end
  endtask

  task automatic run_busy(int rounds, bit with_left);
    for (int col = 0; col < COLUMNS; col++) begin
      column_running[col] = 1;
      fork
        automatic int c = col;
        begin
          workers.push_back(process::self());
          busy_program(c, rounds, with_left);
          column_running[c] = 0;
        end
      join_none
    end
    wait_columns();
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic kill_workers();
    foreach (workers[i])
      if (workers[i] != null && workers[i].status() != process::FINISHED)
        workers[i].kill();
    workers.delete();
  endtask

  // rst_n falls away from the clock edge, mid-cycle. The ports keep
  // presenting what they hold until the reset has taken effect.
  task automatic main_reset_assert();
    int outstanding = 0;
    kill_workers();
    @(posedge clk);
    #(period_ns * 0.3);
    for (int col = 0; col < COLUMNS; col++) begin
      outstanding += model.column[col].pred_expected.size() + model.column[col].filter_expected.size();
      for (int p = 0; p < 3; p++)
        outstanding += agents[col][p].presenting;
    end
    if (outstanding == 0)
      fail("rst_n fell with no traffic in flight");
    rst_n = 0;
    for (int col = 0; col < COLUMNS; col++) begin
      column_running[col] = 0;
      column_off[col] = 0;
      progress_check[col] = 0;
      busy_window[col] = 0;
      pred_hold[col] = 0;
      filter_hold[col] = 0;
      turn[col] = 0;
    end
    open_bursts.delete();
    model.reset();
    repeat (RESET_DELAY) @(posedge clk);
    reset_active = 1;
    for (int col = 0; col < COLUMNS; col++)
      for (int p = 0; p < 3; p++) begin
        port_agent a = agents[col][p];
        a.flush();
        a.progress = -1;
      end
  endtask

  task automatic main_reset_release(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4);
    rst_n = 1;
    reset_active = 0;
    last_activity = cycle;
  endtask

  task automatic reset_all();
    rst_n = 0;
    presetn = 0;
    reset_active = 1;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    repeat (16) @(posedge clk);
    #(period_ns / 4);
    rst_n = 1;
    reset_active = 0;
    last_activity = cycle;
    repeat (8) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  task automatic test_workload();
    picture_t pictures[$];
    picture_t p;
    rsp_ready_percent = 100;
    run_busy(1, 0);

    p = make_picture(2, 2);
    p.serialized = 1;
    pictures.push_back(p);
    p = make_picture(2, 3);
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    p = make_picture(3, 2);
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    gap_percent = 0;
    start_decode(pictures, 1);
    wait_columns();
    report_figures();
  endtask

  task automatic test_filter_lag();
    picture_t pictures[$];
    picture_t p;
    rsp_ready_percent = 85;
    gap_percent = 15;
    repeat_fetch = 1;
    p = make_picture(3, 4);
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    p = make_picture(2, 3);
    pictures.push_back(p);
    $display("NOTE filter %0d CTUs behind the pipe", lag);
    start_decode(pictures, lag);
    wait_columns();
    expect_reads_ahead(0);
    if (lag == 2) begin
      lag_write_buffer();
      lag_left_reads();
    end
  endtask

  // A main reset between the parts of a run, with every port idle
  task automatic restart();
    for (int col = 0; col < COLUMNS; col++)
      wait_idle(col);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    reset_active = 1;
    model.reset();
    for (int col = 0; col < COLUMNS; col++)
      for (int p = 0; p < 3; p++) begin
        port_agent a = agents[col][p];
        a.flush();
        a.progress = -1;
      end
    repeat (16) @(posedge clk);
    #(period_ns / 4);
    rst_n = 1;
    reset_active = 0;
    last_activity = cycle;
    repeat (8) @(posedge clk);
  endtask

  // Filter two CTUs behind in a tile two CTUs wide. The pipe's bottom-row
  // writes of CTUs 2 and 3 wait for the filter's read-ahead releases, and
  // the filter's left-column writes of CTU 1 must pass them.
  task automatic lag_write_buffer();
    port_agent recon = agents[0][RECON_PORT];
    int tags[$];
    int target;
    int fewest = -1;
    int stalled = 0;
    restart();
    column_running[0] = 1;

    // row 0: CTU 0 and CTU 1, filter in step
    issue_to(0, PRED_PORT, release_item(1, 0, 0, LEFT_GROUPS));
    issue_to(0, PRED_PORT, release_item(0, 0, 0, 16));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, PRED_PORT, read_item(1, 1, g, 1));
    issue_to(0, PRED_PORT, release_item(0, 1, 16, 16));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, RECON_PORT, recon_item(1, 0, g));
    for (int g = 0; g < 16; g++)
      issue_to(0, RECON_PORT, recon_item(0, 0, g));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, RECON_PORT, recon_item(1, 1, g));
    for (int g = 16; g < 32; g++)
      issue_to(0, RECON_PORT, recon_item(0, 1, g));
    issue_to(0, FILTER_PORT, release_item(1, 0, 0, LEFT_GROUPS));
    issue_to(0, FILTER_PORT, release_item(0, 0, 0, 16));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, FILTER_PORT, read_item(1, 1, g, 1));
    issue_to(0, FILTER_PORT, release_item(0, 1, 16, 16));
    for (int g = 0; g < 16; g++)
      issue_to(0, FILTER_PORT, filter_write_item(0, 0, g));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, FILTER_PORT, filter_write_item(1, 0, g));
    settle();

    // row 1: the pipe runs CTUs 2 and 3, and both readers hold group 15
    // for CTU 3 as its above-left group
    target = recon.accepted + LEFT_GROUPS + 15;
    issue_to(0, PRED_PORT, release_item(1, 0, 0, LEFT_GROUPS));
    for (int g = 0; g < 16; g++)
      issue_to(0, PRED_PORT, read_item(0, 0, g, g < 15));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, PRED_PORT, read_item(1, 1, g, 1));
    for (int g = 15; g < 32; g++)
      issue_to(0, PRED_PORT, read_item(0, 1, g, 1));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, RECON_PORT, recon_item(1, 0, g));
    for (int g = 0; g < 16; g++)
      issue_to(0, RECON_PORT, recon_item(0, 0, g));
    for (int g = 16; g < 32; g++)
      issue_to(0, RECON_PORT, recon_item(0, 1, g));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, RECON_PORT, recon_item(1, 1, g));
    issue_to(0, FILTER_PORT, release_item(1, 0, 0, LEFT_GROUPS));
    for (int g = 0; g < 16; g++)
      issue_to(0, FILTER_PORT, read_item(0, 0, g, g < 15));

    // the filter's writes of CTU 1 come once the pipe's writes are stuck
    while (recon.accepted < target)
      @(posedge clk);
    while (recon.busy() && cycle - recon.last_transfer < 8)
      @(posedge clk);
    for (int g = 16; g < 32; g++) begin
      int tag = new_tag();
      waiting_at[tag] = -1;
      tags.push_back(tag);
      issue_to(0, FILTER_PORT, filter_write_item(0, 1, g), tag);
    end
    for (int g = 0; g < LEFT_GROUPS; g++) begin
      int tag = new_tag();
      waiting_at[tag] = -1;
      tags.push_back(tag);
      issue_to(0, FILTER_PORT, filter_write_item(1, 1, g), tag);
    end

    // the filter's read-ahead of CTU 3, then its writes of CTUs 2 and 3
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, FILTER_PORT, read_item(1, 1, g, 1));
    for (int g = 15; g < 32; g++)
      issue_to(0, FILTER_PORT, read_item(0, 1, g, 1));
    for (int g = 0; g < 16; g++)
      issue_to(0, FILTER_PORT, filter_write_item(0, 0, g));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, FILTER_PORT, filter_write_item(1, 0, g));
    for (int g = 16; g < 32; g++)
      issue_to(0, FILTER_PORT, filter_write_item(0, 1, g));
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, FILTER_PORT, filter_write_item(1, 1, g));
    settle();

    foreach (tags[i]) begin
      int w = waiting_at[tags[i]];
      if (fewest < 0 || w < fewest)
        fewest = w;
      if (recon_stall_at[tags[i]] > 0)
        stalled++;
    end
    if (fewest < 1)
      fail("filter lag case 1: a filter write of CTU 1 was accepted with no reconstruction write waiting");
    else
      $display("NOTE filter lag case 1: %0d filter writes of CTU 1 accepted with at least %0d bottom-row writes of CTUs 2 and 3 waiting, %0d of them while the reconstruction port stalled",
               tags.size(), fewest, stalled);
    column_running[0] = 0;
  endtask

  // Filter two CTUs behind along a row of five CTUs. The pipe presents the
  // left-column reads of each CTU before the CTU to its left writes its right
  // column, and the filter releases that half only once those writes wait.
  task automatic lag_left_reads();
    port_agent pred = agents[0][PRED_PORT];
    int width = 5;
    int reads[int];
    int writes[int];
    int waited = 0;
    int longest = 0;
    restart();
    column_running[0] = 1;
    for (int x = 0; x < width; x++)
      issue_to(0, FILTER_PORT, release_item(0, x % 2, x * 16, 16));

    for (int c = 0; c <= width; c++) begin
      int k = c - 2;
      if (c < width) begin
        bit odd = c % 2;
        if (c == 0) begin
          issue_to(0, PRED_PORT, release_item(1, 0, 0, LEFT_GROUPS));
        end else begin
          for (int g = 0; g < LEFT_GROUPS; g++) begin
            reads[c * 32 + g] = new_tag();
            issue_to(0, PRED_PORT, read_item(1, odd, g, 1), reads[c * 32 + g]);
          end
        end
        issue_to(0, PRED_PORT, release_item(0, odd, c * 16, 16));
      end
      if (c == 0)
        continue;

      // CTU c - 1 writes its right column once CTU c presents its reads
      if (c < width) begin
        int first = reads[c * 32];
        while (!tag_cycle.exists(first) && !(pred.presenting && pred.current.tag == first))
          @(posedge clk);
        wait_cycles(4);
      end
      for (int g = 0; g < LEFT_GROUPS; g++) begin
        writes[(c - 1) * 32 + g] = new_tag();
        issue_to(0, RECON_PORT, recon_item(1, (c - 1) % 2, g), writes[(c - 1) * 32 + g]);
      end
      for (int g = 0; g < 16; g++)
        issue_to(0, RECON_PORT, recon_item(0, (c - 1) % 2, (c - 1) * 16 + g));

      // the filter reads CTU k's left column only now, and writes CTU k - 1
      if (k < 0)
        continue;
      while (!tag_cycle.exists(writes[(c - 1) * 32]))
        @(posedge clk);
      if (k == 0)
        issue_to(0, FILTER_PORT, release_item(1, 0, 0, LEFT_GROUPS));
      else
        for (int g = 0; g < LEFT_GROUPS; g++)
          issue_to(0, FILTER_PORT, read_item(1, k % 2, g, 1));
      if (k > 0)
        for (int g = 0; g < LEFT_GROUPS; g++)
          issue_to(0, FILTER_PORT, filter_write_item(1, (k - 1) % 2, g));
    end
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(0, FILTER_PORT, read_item(1, (width - 1) % 2, g, 1));
    settle();

    for (int c = 1; c < width; c++)
      for (int g = 0; g < LEFT_GROUPS; g++) begin
        int r = reads[c * 32 + g];
        int w = writes[(c - 1) * 32 + g];
        if (!tag_cycle.exists(r) || !tag_response.exists(r) || !tag_cycle.exists(w)) begin
          fail($sformatf("filter lag case 2: left-column read of group %0d of CTU %0d or its write never completed",
                         g, c));
        end else if (tag_response[r] <= tag_cycle[w]) begin
          fail($sformatf("filter lag case 2: left-column read of group %0d of CTU %0d returned in cycle %0d, before CTU %0d's write in cycle %0d",
                         g, c, tag_response[r], c - 1, tag_cycle[w]));
        end else begin
          waited++;
          if (tag_response[r] - tag_cycle[r] > longest)
            longest = int'(tag_response[r] - tag_cycle[r]);
        end
      end
    $display("NOTE filter lag case 2: %0d left-column reads presented before the write of their group waited for it, longest %0d cycles",
             waited, longest);
    column_running[0] = 0;
  endtask

  task automatic test_quadrants();
    picture_t pictures[$];
    picture_t p;
    rsp_ready_percent = 90;
    gap_percent = 10;
    p = make_picture(3, 3);
    p.quadrants = 1;
    pictures.push_back(p);
    p = make_picture(2, 2);
    p.quadrants = 1;
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    start_decode(pictures, 2);
    wait_columns();
  endtask

  task automatic test_pictures();
    picture_t pictures[$];
    picture_t p;
    rsp_ready_percent = 90;
    gap_percent = 10;
    p = make_picture(2, 3);
    p.slice_row = 2;
    pictures.push_back(p);
    p = make_picture(3, 2);
    p.width = '{3, 1, 2, 4};
    p.filter_edge = '{1, 0, 1, 0};
    pictures.push_back(p);
    p = make_picture(1, 3);
    p.slice_row = 1;
    pictures.push_back(p);
    // column 0 spans all 512 above-row groups
    p = make_picture(16, 2);
    p.width = '{16, 6, 10, 3};
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    start_decode(pictures, 1);
    wait_columns();
  endtask

  task automatic test_tile_edges();
    picture_t pictures[$];
    picture_t p;
    rsp_ready_percent = 95;
    gap_percent = 5;
    simple_reads = 1;
    repeat_fetch = 1;
    p = make_picture(2, 5);
    p.width = '{2, 1, 2, 1};
    p.filter_edge = '{1, 1, 1, 1};
    pictures.push_back(p);
    p = make_picture(2, 3);
    p.width = '{2, 1, 2, 1};
    pictures.push_back(p);
    p = make_picture(2, 3);
    p.width = '{2, 1, 2, 1};
    p.filter_edge = '{1, 1, 1, 1};
    p.late_release = 1;
    pictures.push_back(p);
    for (int col = 0; col < COLUMNS; col++)
      build_program(col, pictures);
    // Neighbouring pipes start three CTU rows apart. Column 3 starts only
    // well after column 2 has written four rows, so that column 2's fifth
    // row waits for a free edge-store row.
    for (int col = 1; col < COLUMNS; col++) begin
      gate_column[col] = col - 1;
      gate_mark[col] = row_done_mark(col - 1, col == 3 ? 4 : 3);
      gate_delay[col] = col == 3 ? 400 : 0;
    end
    start_columns(1, 0);
    wait_columns();
    $display("NOTE longest reconstruction stall per column: %0d %0d %0d %0d cycles",
             recon_stall_max[0], recon_stall_max[1], recon_stall_max[2], recon_stall_max[3]);
    if (recon_stall_max[2] < 16)
      fail("column 2 never waited on a fifth edge-store row");
  endtask

  // Left-column reads that met a write not yet visible: they must wait
  // rather than return the column of two CTUs back
  task automatic expect_reads_ahead(int reader);
    int unsigned total = 0;
    for (int col = 0; col < COLUMNS; col++)
      total += model.column[col].left_reads_ahead[reader];
    $display("NOTE %0d %s left-column reads met the write they return not yet visible", total,
             reader == 0 ? "prediction" : "filter");
    if (total == 0)
      fail($sformatf("no %s left-column read met the write it returns not yet visible",
                     reader == 0 ? "prediction" : "filter"));
  endtask

  // Responses held back for long stretches: request ports must stop once
  // their response buffers fill, and nothing may be lost or reordered
  task automatic test_backpressure();
    picture_t pictures[$];
    picture_t p;
    rsp_ready_percent = 40;
    gap_percent = 20;
    p = make_picture(3, 3);
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    p = make_picture(4, 2);
    p.ctu_groups = 16;
    p.last_row_groups = 16;
    p.filter_edge = '{0, 1, 1, 0};
    pictures.push_back(p);
    start_decode(pictures, 1);
    while (column_running[0] || column_running[1] || column_running[2] || column_running[3]) begin
      wait_cycles(250);
      rsp_hold = 1;
      wait_cycles(60);
      rsp_hold = 0;
    end
  endtask

  task automatic test_streaming();
    rsp_ready_percent = 100;
    run_busy(2, 1);
    for (int col = 0; col < COLUMNS; col++)
      $display("NOTE column %0d: %0d transfers in %0d cycles with all ports busy",
               col, busy_transfers[col], busy_cycles[col]);
  endtask

  task automatic test_short_rows();
    picture_t pictures[$];
    picture_t p;
    rsp_ready_percent = 90;
    gap_percent = 10;
    repeat_fetch = 1;
    p = make_picture(2, 3);
    p.last_row_groups = 24;
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    p = make_picture(4, 3);
    p.ctu_groups = 16;
    p.last_row_groups = 12;
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    start_decode(pictures, 1);
    wait_columns();
  endtask

  task automatic test_main_reset();
    picture_t pictures[$];
    picture_t p;
    bit [31:0] value;
    rsp_ready_percent = 90;
    gap_percent = 10;
    p = make_picture(2, 5);
    p.filter_edge = '{1, 1, 1, 0};
    pictures.push_back(p);
    start_decode(pictures, 1);

    // column 3 switched off before the reset, which restores the enable
    apply_control(32'h0000_0007);
    while (cycle < 1200)
      @(posedge clk);
    apb_write(COMMAND_ADDRESS, 32'h2);
    main_reset_assert();
    for (int col = 0; col < COLUMNS; col++)
      build_program(col, pictures);
    start_columns(1, 1);
    main_reset_release(12);
    first_cycle_check = 1;

    // the snapshot that was busy across the reset completes after it
    begin
      int polls = 0;
      do begin
        apb_read(STATUS_ADDRESS, value);
        polls++;
      end while (value[1] && polls < 100);
      if (value[1])
        fail("snapshot busy across the main reset never completed");
    end
    for (int c = 0; c < COLUMNS; c++)
      for (int k = 0; k < 3; k++) begin
        int unsigned high = k == 0 ? model.column[c].recon_count :
                            k == 1 ? model.column[c].pred_count : model.column[c].filter_count;
        apb_read(COUNTER_BASE + 12'(16 * c + 4 * k), value);
        if (value > high)
          fail($sformatf("counter %0d of column %0d reads %0d after the main reset, at most %0d expected",
                         k, c, value, high));
      end
    apb_expect(CONTROL_ADDRESS, 32'h0000_0007, "CONTROL");
    wait_columns();
    snapshot_check();
  endtask

  function automatic int unsigned accepted_total();
    int unsigned total = 0;
    for (int col = 0; col < COLUMNS; col++)
      for (int p = 0; p < 3; p++)
        total += agents[col][p].accepted;
    return total;
  endfunction

  // Errors and directed traffic go to column 3 while columns 0 to 2 decode
  task automatic test_apb();
    picture_t pictures[$];
    picture_t p;
    bit [31:0] value;
    rsp_ready_percent = 90;
    gap_percent = 10;
    p = make_picture(2, 4);
    p.filter_edge = '{1, 1, 0, 0};
    pictures.push_back(p);
    for (int col = 0; col < 3; col++)
      build_program(col, pictures);
    start_columns(1, 0, 0, 2);

    // registers after reset
    apb_expect(ID_ADDRESS, ID_VALUE, "ID");
    apb_expect(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL");
    apb_expect(STATUS_ADDRESS, 0, "STATUS", 32'h0000_0003);
    apb_expect(ERRORS_ADDRESS, 0, "ERRORS");
    for (int c = 0; c < COLUMNS; c++)
      for (int k = 0; k < 3; k++)
        apb_expect(COUNTER_BASE + 12'(16 * c + 4 * k), 0, "counter before any snapshot");
    apb_read(12'h014, value, 1);
    if (value != 0)
      fail($sformatf("undecoded address 014 reads %08h", value));
    apb_read(12'h10C, value, 1);
    if (value != 0)
      fail($sformatf("undecoded address 10C reads %08h", value));
    apb_read(12'h140, value, 1);
    apb_read(12'hFFC, value, 1);
    apb_write(ID_ADDRESS, 32'h1234_5678);
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    apb_write(COUNTER_BASE, 32'hFFFF_FFFF);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after a write");

    // APB reset alone, with column 2 disabled and a snapshot busy
    apply_control(32'h0000_000B);
    apb_write(COMMAND_ADDRESS, 32'h2);
    #3.3;
    begin
      int unsigned taken = accepted_total();
      if (!column_running[0] && !column_running[1] && !column_running[2])
        fail("presetn fell with no traffic in flight");
      presetn = 0;
      repeat (5) @(posedge pclk);
      @(negedge pclk);
      presetn = 1;
      if (accepted_total() == taken)
        fail("the main domain took no request while the pclk domain was in reset");
    end
    begin
      bit slverr;
      apb_access(0, ID_ADDRESS, 0, value, slverr, 1);
      if (value !== ID_VALUE || slverr !== 1'b0)
        fail($sformatf("first APB read after presetn: %08h pslverr %0b", value, slverr));
    end
    apb_expect(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL after presetn");
    apb_expect(STATUS_ADDRESS, 0, "STATUS after presetn", 32'h0000_00F3);
    apb_expect(ERRORS_ADDRESS, 0, "ERRORS after presetn");
    for (int c = 0; c < COLUMNS; c++)
      for (int k = 0; k < 3; k++)
        apb_expect(COUNTER_BASE + 12'(16 * c + 4 * k), 0, "counter after presetn");
    wait_cycles(200);
    apply_control(32'h0000_000F);

    // protocol errors on column 3, which carries nothing else
    begin
      item_t q[$];
      item_t item;
      item = release_item(0, 0, 16, 32);
      q.push_back(item);
      item = release_item(1, 0, 32, 32);
      q.push_back(item);
      item = make_item(blank_request());
      q.push_back(item);
      push_items(3, PRED_PORT, q, -1);
      q.delete();
      item = make_item(blank_request());
      q.push_back(item);
      push_items(3, FILTER_PORT, q, -1);
      wait_idle(3);
    end
    snapshot_check();
    apb_expect(ERRORS_ADDRESS, 32'h0000_00C0, "ERRORS");
    apb_expect(COUNTER_BASE + 12'h30, 0, "RECON_COUNT3");
    apb_expect(COUNTER_BASE + 12'h34, 3, "PRED_COUNT3");
    apb_expect(COUNTER_BASE + 12'h38, 1, "FILTER_COUNT3");
    apply_control(32'h0000_010F);
    snapshot_check();
    apb_expect(ERRORS_ADDRESS, 0, "ERRORS after clear");
    apb_expect(COUNTER_BASE + 12'h34, 3, "PRED_COUNT3 after clear");

    // An empty request in every cycle from before an apply that clears the
    // errors until after it has completed, so that one meets the clear.
    error_stream = 1;
    fork
      begin
        port_agent a = agents[3][PRED_PORT];
        while (error_stream) begin
          if (a.queue.size() < 2)
            a.queue.push_back(make_item(blank_request()));
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(20);
    apply_control(32'h0000_010F);
    wait_cycles(20);
    error_stream = 0;
    wait_idle(3);
    snapshot_check();
    apb_expect(ERRORS_ADDRESS, 32'h0000_0080, "ERRORS after a clear among errors");
    apply_control(32'h0000_010F);

    // A snapshot while column 3 takes a filter write in most cycles. Its
    // counts must be those of a cycle soon after the command, not of the
    // end of the handshake.
    write_stream = 1;
    fork
      begin
        port_agent a = agents[3][FILTER_PORT];
        int group = 0;
        while (write_stream) begin
          if (a.queue.size() < 2) begin
            a.queue.push_back(filter_write_item(0, 0, 256 + group));
            group = (group + 1) % 64;
          end
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(20);
    snapshot_check();
    if (model.column[3].filter_count < snapshot_bound[3][2] + 4 * SNAPSHOT_CYCLES)
      fail("the filter writes of column 3 slowed down during the snapshot under traffic");
    write_stream = 0;
    wait_idle(3);

    // every column disabled in turn, then all at once
    for (int c = 0; c < COLUMNS; c++) begin
      apply_control(32'h0000_000F & ~(32'(1) << c));
      wait_cycles(120);
    end
    apply_control(32'h0000_0000);
    wait_cycles(120);
    apply_control(32'h0000_000F);
    snapshot_check();
    wait_columns();
    snapshot_check();
  endtask

  // Settles column 0 between directed steps
  task automatic settle();
    wait_idle(0);
    wait_cycles(6);
  endtask

  task automatic issue(int port, item_t item, int tag = -1, bit timed = 0);
    port_agent a = agents[0][port];
    item.tag = tag;
    item.timed = timed;
    a.queue.push_back(item);
  endtask

  task automatic expect_same_cycle(int a, int b, string what);
    if (!tag_cycle.exists(a) || !tag_cycle.exists(b) || tag_cycle[a] != tag_cycle[b])
      fail($sformatf("ordering case not reached, %s: accepted in cycles %0d and %0d", what,
                     tag_cycle.exists(a) ? tag_cycle[a] : -1, tag_cycle.exists(b) ? tag_cycle[b] : -1));
    else
      $display("NOTE cycle %0d: %s", tag_cycle[a], what);
  endtask

  task automatic expect_distance(int a, int b, int distance, string what);
    if (!tag_cycle.exists(a) || !tag_cycle.exists(b) || tag_cycle[b] - tag_cycle[a] != distance)
      fail($sformatf("ordering case not reached, %s: accepted in cycles %0d and %0d", what,
                     tag_cycle.exists(a) ? tag_cycle[a] : -1, tag_cycle.exists(b) ? tag_cycle[b] : -1));
    else
      $display("NOTE cycle %0d: %s", tag_cycle[b], what);
  endtask

  task automatic test_ordering();
    int t_read, t_write, t_other, t_second;
    item_t item;
    rsp_ready_percent = 100;
    column_running[0] = 1;

    // a read and a reconstruction write of one group in one cycle
    issue(PRED_PORT, release_item(0, 0, 5));
    issue(FILTER_PORT, release_item(0, 0, 5));
    settle();
    issue(RECON_PORT, recon_item(0, 0, 5));
    settle();
    t_read = new_tag();
    t_write = new_tag();
    issue(PRED_PORT, read_item(0, 0, 5, 0), t_read, 1);
    issue(RECON_PORT, recon_item(0, 0, 5), t_write);
    settle();
    expect_same_cycle(t_read, t_write, "read and reconstruction write of one group in one cycle");

    // the waiting write is invisible to both readers
    issue(FILTER_PORT, read_item(0, 0, 5, 0));
    issue(PRED_PORT, read_item(0, 0, 5, 0), -1, 1);
    settle();

    // filter read and write in one request, and a read right behind a write
    item = read_item(0, 0, 5, 0);
    item.request.write = 1;
    item.request.data = stimulus.record();
    issue(FILTER_PORT, item);
    issue(FILTER_PORT, read_item(0, 0, 5, 0));
    item = read_item(0, 0, 5, 0);
    item.request.write = 1;
    item.request.data = stimulus.record();
    issue(FILTER_PORT, item);
    issue(FILTER_PORT, filter_write_item(0, 0, 5));
    issue(FILTER_PORT, read_item(0, 0, 5, 0));
    settle();

    // both releases let the waiting write through; both readers then read
    // it in one cycle, and prediction wins the macro
    issue(PRED_PORT, release_item(0, 0, 5));
    issue(FILTER_PORT, release_item(0, 0, 5));
    t_read = new_tag();
    t_other = new_tag();
    issue(PRED_PORT, read_item(0, 0, 5, 0), t_read);
    issue(FILTER_PORT, read_item(0, 0, 5, 0), t_other);
    settle();
    expect_same_cycle(t_read, t_other, "prediction and filter reads of one group in one cycle");
    t_read = new_tag();
    t_other = new_tag();
    issue(PRED_PORT, read_item(0, 0, 5, 0), t_read, 1);
    issue(FILTER_PORT, read_item(0, 0, 5, 0), t_other);
    settle();
    expect_same_cycle(t_read, t_other, "prediction and filter ask for one macro in one cycle");

    // A read and a write of one group in one cycle with the reader's bit
    // clear. The read waits for the write and returns it.
    issue(PRED_PORT, release_item(0, 0, 11));
    issue(FILTER_PORT, release_item(0, 0, 11));
    settle();
    t_write = new_tag();
    t_read = new_tag();
    issue(RECON_PORT, recon_item(0, 0, 11), t_write);
    issue(PRED_PORT, read_item(0, 0, 11, 0), t_read);
    settle();
    expect_same_cycle(t_read, t_write, "read and write of one group in one cycle, reader's bit clear");

    // reads right behind a write of the group
    issue(PRED_PORT, release_item(0, 0, 9));
    issue(FILTER_PORT, release_item(0, 0, 9));
    settle();
    t_write = new_tag();
    t_read = new_tag();
    issue(RECON_PORT, recon_item(0, 0, 9), t_write);
    item = read_item(0, 0, 9, 0);
    item.gap = 1;
    issue(PRED_PORT, item, t_read);
    issue(FILTER_PORT, item);
    settle();
    if (tag_cycle[t_read] - tag_cycle[t_write] > 2)
      fail("ordering case not reached: read right behind a write");

    // Prediction reads of odd groups hold the macros that a write of group
    // 13 needs, so the read of 13 is served from the queue, at the latency
    // of any other read.
    issue(PRED_PORT, release_item(0, 0, 13));
    issue(FILTER_PORT, release_item(0, 0, 13));
    settle();
    t_write = new_tag();
    t_read = new_tag();
    issue(RECON_PORT, recon_item(0, 0, 13), t_write);
    for (int i = 0; i < 6; i++)
      if (i == FORWARD_DISTANCE)
        issue(PRED_PORT, read_item(0, 0, 13, 0), t_read, 1);
      else
        issue(PRED_PORT, read_item(0, 0, 101 + 2 * i, 0), -1, 1);
    settle();
    expect_distance(t_write, t_read, FORWARD_DISTANCE, "read of a write held out of the macros by reads");

    // a release of a clear bit waits for the next write and holds its port
    issue(PRED_PORT, release_item(0, 0, 9));
    settle();
    issue(PRED_PORT, release_item(0, 0, 9));
    t_read = new_tag();
    issue(PRED_PORT, read_item(0, 0, 20, 0), t_read);
    issue(FILTER_PORT, read_item(0, 0, 5, 0), -1, 1);
    wait_cycles(30);
    if (tag_response.exists(t_read))
      fail("a prediction read overtook a waiting release on its port");
    issue(FILTER_PORT, release_item(0, 0, 9));
    wait_cycles(20);
    if (tag_response.exists(t_read))
      fail("a release of a clear bit did not wait for the next write");
    t_write = new_tag();
    issue(RECON_PORT, recon_item(0, 0, 9), t_write);
    settle();
    if (!tag_response.exists(t_read) || tag_response[t_read] <= tag_cycle[t_write])
      fail("the read behind a waiting release did not follow the write that ended the wait");
    issue(FILTER_PORT, read_item(0, 0, 9, 1));
    settle();

    // two writes of one group: the second waits for both readers
    issue(PRED_PORT, release_item(0, 0, 40));
    issue(FILTER_PORT, release_item(0, 0, 40));
    settle();
    issue(RECON_PORT, recon_item(0, 0, 40));
    issue(RECON_PORT, recon_item(0, 0, 40));
    settle();
    issue(PRED_PORT, read_item(0, 0, 40, 0));
    issue(FILTER_PORT, read_item(0, 0, 40, 0));
    issue(PRED_PORT, release_item(0, 0, 40));
    settle();
    issue(FILTER_PORT, read_item(0, 0, 40, 0));
    issue(FILTER_PORT, release_item(0, 0, 40));
    settle();
    issue(PRED_PORT, read_item(0, 0, 40, 0));
    issue(FILTER_PORT, read_item(0, 0, 40, 0));
    settle();

    // release_ctu waits until every bit it covers is set
    issue(PRED_PORT, release_item(0, 0, 64, 32));
    issue(FILTER_PORT, release_item(0, 0, 64, 32));
    settle();
    for (int g = 64; g < 80; g++)
      issue(RECON_PORT, recon_item(0, 0, g));
    settle();
    t_read = new_tag();
    issue(PRED_PORT, release_item(0, 0, 64, 32));
    issue(PRED_PORT, read_item(0, 0, 64, 0), t_read);
    wait_cycles(30);
    if (tag_response.exists(t_read))
      fail("release_ctu did not wait for every bit it covers");
    for (int g = 80; g < 96; g++)
      issue(RECON_PORT, recon_item(0, 0, g));
    wait_idle_except_pred();
    issue(FILTER_PORT, release_item(0, 0, 64, 32));
    issue(RECON_PORT, recon_item(0, 0, 64));
    settle();

    // halves of the left column
    issue(RECON_PORT, recon_item(1, 0, 3));
    settle();
    issue(PRED_PORT, read_item(1, 1, 3, 0));
    issue(FILTER_PORT, read_item(1, 1, 3, 0));
    issue(RECON_PORT, recon_item(1, 1, 3));
    settle();
    issue(PRED_PORT, read_item(1, 0, 3, 0));
    issue(PRED_PORT, release_item(1, 0, 3));
    issue(FILTER_PORT, release_item(1, 0, 3));
    settle();
    issue(PRED_PORT, read_item(1, 0, 3, 0));
    issue(FILTER_PORT, read_item(1, 0, 3, 0));
    settle();

    // a filter read right behind a filter write of its left group, and one
    // right behind an above-row write, which it must not see
    issue(FILTER_PORT, filter_write_item(1, 1, 6));
    issue(FILTER_PORT, read_item(1, 0, 6, 0));
    issue(FILTER_PORT, filter_write_item(0, 0, 38));
    issue(FILTER_PORT, read_item(1, 0, 6, 0));
    settle();

    // The filter's first-row release of group 200 is held back until after
    // the pipe's new bottom-row write, which must wait for it. The filter's
    // read before the release returns the old row.
    issue(PRED_PORT, release_item(0, 0, 200));
    issue(FILTER_PORT, release_item(0, 0, 200));
    settle();
    issue(RECON_PORT, recon_item(0, 0, 200));
    settle();
    issue(PRED_PORT, release_item(0, 0, 200));
    settle();
    t_write = new_tag();
    issue(RECON_PORT, recon_item(0, 0, 200), t_write);
    settle();
    t_read = new_tag();
    t_other = new_tag();
    issue(PRED_PORT, read_item(0, 0, 200, 0), t_read);
    issue(FILTER_PORT, read_item(0, 0, 200, 0), t_other);
    wait_cycles(30);
    if (tag_response.exists(t_read))
      fail("ordering case 3: the new bottom row became visible before the filter's first-row release");
    if (!tag_response.exists(t_other))
      fail("ordering case 3: the filter's read before its release did not return");
    t_second = new_tag();
    issue(FILTER_PORT, release_item(0, 0, 200), t_second);
    settle();
    if (!tag_response.exists(t_read) || !tag_cycle.exists(t_second) || tag_response[t_read] <= tag_cycle[t_second])
      fail("ordering case 3: the prediction read of the new bottom row did not follow the filter's release");
    else
      $display("NOTE cycle %0d: ordering case 3, bottom-row write of cycle %0d waited for the filter's late first-row release",
               tag_cycle[t_second], tag_cycle[t_write]);
    issue(FILTER_PORT, read_item(0, 0, 200, 0));
    settle();

    edge_fetch_order();
    restart();
    for (int west = 0; west < COLUMNS - 1; west++)
      edge_write_turns(west);
    response_credits();

    // protocol errors, still executed
    item = read_item(1, 1, 3, 0);
    item.request.group = 9'h023;
    issue(PRED_PORT, item);
    issue(FILTER_PORT, release_item(0, 0, 500, 21));
    issue(PRED_PORT, make_item(blank_request()));
    issue(FILTER_PORT, make_item(blank_request()));
    settle();
    snapshot_check();
    apb_expect(ERRORS_ADDRESS, 32'h0000_0003, "ERRORS");
    apply_control(32'h0000_010F);
    snapshot_check();
    apb_expect(ERRORS_ADDRESS, 0, "ERRORS after clear");
    column_running[0] = 0;
  endtask

  task automatic issue_to(int col, int port, item_t item, int tag = -1);
    port_agent a = agents[col][port];
    item.tag = tag;
    a.queue.push_back(item);
  endtask

  function automatic item_t fetch_item(int group, bit last);
    item_t item = release_item(1, 0, group);
    item.request.tile_edge = 1;
    item.request.last = last;
    return item;
  endfunction

  // Edge fetches in column 3 that follow a write of their group, one still
  // in the reconstruction queue behind prediction reads and one from the
  // filter. Both reads after the fetches must return column 2's record.
  // Group 0 carries ones in meta[105:70] on both sides, which a prediction
  // read after its fetch must return as zero.
  task automatic edge_fetch_order();
    item_t item;
    column_running[2] = 1;
    column_running[3] = 1;
    for (int g = 0; g < LEFT_GROUPS; g++) begin
      item = recon_item(1, 0, g);
      item.request.tile_edge = 1;
      item.request.last = g == LEFT_GROUPS - 1;
      if (g == 0)
        item.request.data[345:310] = '1;
      issue_to(2, RECON_PORT, item);
      item = filter_write_item(1, 0, g);
      item.request.tile_edge = 1;
      item.request.last = g == LEFT_GROUPS - 1;
      issue_to(2, FILTER_PORT, item);
    end
    wait_idle(2);

    // group 0 of half 1, written again while prediction reads hold its macros
    issue_to(3, PRED_PORT, release_item(1, 0, 0));
    issue_to(3, FILTER_PORT, release_item(1, 0, 0));
    wait_idle(3);
    item = recon_item(1, 1, 0);
    item.request.data[345:310] = '1;
    issue_to(3, RECON_PORT, item);
    for (int g = 1; g < 15; g++)
      issue_to(3, PRED_PORT, read_item(1, 0, g, 0));
    issue_to(3, FILTER_PORT, fetch_item(0, 0));
    issue_to(3, FILTER_PORT, read_item(1, 0, 0, 1));
    wait_idle(3);

    // the pipe still owes its release of the group that the fetch replaced
    issue_to(3, PRED_PORT, read_item(1, 0, 0, 0));
    wait_idle(3);
    if (model.column[3].pred_fetched_reads != 1)
      fail("the prediction read of a fetched group was not checked against the fetched record");

    // group 1 of half 1, its sao and fctx written right before the fetch
    issue_to(3, FILTER_PORT, filter_write_item(1, 1, 1));
    issue_to(3, FILTER_PORT, fetch_item(1, 1));
    for (int g = 2; g < 16; g++)
      issue_to(3, FILTER_PORT, read_item(1, 0, g, 0));
    issue_to(3, FILTER_PORT, read_item(1, 0, 1, 1));
    wait_idle(3);

    // A filter write to group 2 while its fetch waits for column 2's next
    // row waits in turn, and the read after it returns the fetched pend and
    // meta with the written sao and fctx.
    issue_to(3, FILTER_PORT, fetch_item(2, 1));
    issue_to(3, FILTER_PORT, filter_write_item(1, 1, 2));
    issue_to(3, FILTER_PORT, read_item(1, 0, 2, 1));
    wait_cycles(40);
    issue_to(2, PRED_PORT, release_item(1, 1, 0, LEFT_GROUPS));
    issue_to(2, FILTER_PORT, release_item(1, 1, 0, LEFT_GROUPS));
    for (int g = 0; g < LEFT_GROUPS; g++) begin
      item = recon_item(1, 0, g);
      item.request.tile_edge = 1;
      item.request.last = g == LEFT_GROUPS - 1;
      issue_to(2, RECON_PORT, item);
      item = filter_write_item(1, 0, g);
      item.request.tile_edge = 1;
      item.request.last = g == LEFT_GROUPS - 1;
      issue_to(2, FILTER_PORT, item);
    end
    wait_idle(2);
    wait_idle(3);
    column_running[2] = 0;
    column_running[3] = 0;
  endtask

  // From reset, column east fetches all 32 groups of column west's oldest
  // row while column west writes 16 groups of a new row. The edge store
  // takes the two in turn, so the writes keep one group every
  // EDGE_WRITE_CYCLES cycles.
  task automatic edge_write_turns(int west);
    int east = west + 1;
    item_t item;
    int t_first;
    int t_last;
    int t_read;
    int span;
    column_running[west] = 1;
    column_running[east] = 1;

    // a complete row, then half 0 free again
    for (int g = 0; g < LEFT_GROUPS; g++) begin
      item = recon_item(1, 0, g);
      item.request.tile_edge = 1;
      item.request.last = g == LEFT_GROUPS - 1;
      issue_to(west, RECON_PORT, item);
      item = filter_write_item(1, 0, g);
      item.request.tile_edge = 1;
      item.request.last = g == LEFT_GROUPS - 1;
      issue_to(west, FILTER_PORT, item);
    end
    wait_idle(west);
    issue_to(west, PRED_PORT, release_item(1, 1, 0, LEFT_GROUPS));
    issue_to(west, FILTER_PORT, release_item(1, 1, 0, LEFT_GROUPS));
    wait_idle(west);

    item = release_item(1, 0, 0, LEFT_GROUPS);
    item.request.tile_edge = 1;
    item.request.last = 1;
    issue_to(east, FILTER_PORT, item);
    t_read = new_tag();
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(east, FILTER_PORT, read_item(1, 0, g, 0), g == LEFT_GROUPS - 1 ? t_read : -1);
    wait_cycles(4);
    t_first = new_tag();
    t_last = new_tag();
    for (int g = 0; g < 16; g++) begin
      item = recon_item(1, 0, g);
      item.request.tile_edge = 1;
      issue_to(west, RECON_PORT, item, g == 0 ? t_first : g == 15 ? t_last : -1);
    end
    wait_idle(west);
    wait_idle(east);
    span = int'(tag_cycle[t_last] - tag_cycle[t_first]) + 1;
    if (span > 16 * EDGE_WRITE_CYCLES)
      fail($sformatf("column %0d: 16 tile-edge writes took %0d cycles while column %0d fetched, at most %0d allowed",
                     west, span, east, 16 * EDGE_WRITE_CYCLES));
    else if (!tag_response.exists(t_read) || tag_response[t_read] < tag_cycle[t_last])
      fail($sformatf("edge-store turns not reached: the fetches of column %0d ended before the writes", east));
    else
      $display("NOTE cycle %0d: column %0d wrote 16 tile-edge groups in %0d cycles while column %0d fetched",
               tag_cycle[t_last], west, span, east);
    column_running[west] = west == 0;
    column_running[east] = 0;
  endtask

  function automatic item_t edge_write_item(int port, bit odd, int group);
    item_t item = port == RECON_PORT ? recon_item(1, odd, group) : filter_write_item(1, odd, group);
    item.request.tile_edge = 1;
    item.request.last = group == LEFT_GROUPS - 1;
    return item;
  endfunction

  // One tile-edge row from one side of column col. Row r writes the half
  // r % 2 with ctu_odd of the same value.
  task automatic edge_row_writes(int col, int port, int row, int tag = -1);
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(col, port, edge_write_item(port, row % 2, g), g == 0 ? tag : -1);
  endtask

  // Both readers of col release the half that row r writes. Reset leaves
  // half 1 owed to both and half 0 free, so row 0 needs no release.
  task automatic edge_row_release(int col, int row);
    if (row == 0)
      return;
    issue_to(col, PRED_PORT, release_item(1, !(row % 2), 0, LEFT_GROUPS));
    issue_to(col, FILTER_PORT, release_item(1, !(row % 2), 0, LEFT_GROUPS));
  endtask

  // The east column fetches the oldest row into half 1, reads it back and
  // frees it. Before every fetch after the first its pipe writes half 1
  // again, because a fetch waits for the filter's pending bit of its group.
  // fetch_tag marks the fetch and read_tag the last read.
  task automatic edge_fetch_row(int east, bit refill, int fetch_tag = -1, int read_tag = -1);
    item_t item;
    if (refill)
      edge_refill(east);
    item = release_item(1, 0, 0, LEFT_GROUPS);
    item.request.tile_edge = 1;
    item.request.last = 1;
    issue_to(east, FILTER_PORT, item, fetch_tag);
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(east, FILTER_PORT, read_item(1, 0, g, 1), g == LEFT_GROUPS - 1 ? read_tag : -1);
    issue_to(east, PRED_PORT, release_item(1, 0, 0, LEFT_GROUPS));
    wait_idle(east);
  endtask

  task automatic edge_refill(int east);
    for (int g = 0; g < LEFT_GROUPS; g++)
      issue_to(east, RECON_PORT, recon_item(1, 1, g));
    wait_idle(east);
  endtask

  // Column 1's reconstruction side writes rows 0 to 3 of the edge store
  // between columns 1 and 2 and goes on with row 4, a fifth row that must
  // wait. Its filter side then writes row 0, and column 2 fetches row 0.
  // Only the reconstruction port may wait: the filter writes complete row 0,
  // the fetch frees it, and row 4 goes in.
  task automatic test_edge_recon_ahead();
    int t_row4;
    int t_filter;
    int unsigned taken;
    rsp_ready_percent = 100;
    column_running[1] = 1;
    column_running[2] = 1;
    t_row4 = new_tag();
    t_filter = new_tag();
    for (int row = 0; row < 5; row++) begin
      edge_row_release(1, row);
      edge_row_writes(1, RECON_PORT, row, row == 4 ? t_row4 : -1);
    end
    wait_cycles(200);
    taken = agents[1][RECON_PORT].accepted;
    if (!agents[1][RECON_PORT].busy() || taken >= 5 * LEFT_GROUPS)
      fail("edge case not reached: row 4 of column 1 did not wait at the edge store");
    else if (taken > 4 * LEFT_GROUPS + FIFTH_ROW_WRITES)
      fail($sformatf("column 1's reconstruction port took %0d writes of row 4, at most %0d allowed",
                     taken - 4 * LEFT_GROUPS, FIFTH_ROW_WRITES));
    else
      $display("NOTE cycle %0d: column 1's reconstruction port took %0d writes of row 4 and waits", cycle,
               taken - 4 * LEFT_GROUPS);
    edge_row_writes(1, FILTER_PORT, 0, t_filter);
    wait_cycles(60);
    if (agents[1][FILTER_PORT].busy())
      fail("column 1's filter writes of row 0 waited behind the reconstruction side's fifth row");
    edge_fetch_row(2, 0);
    wait_idle(1);
    if (agents[1][RECON_PORT].accepted != 5 * LEFT_GROUPS)
      fail($sformatf("column 1 wrote %0d of row 4's groups after column 2 freed row 0",
                     agents[1][RECON_PORT].accepted - 4 * LEFT_GROUPS));
    column_running[1] = 0;
    column_running[2] = 0;
  endtask

  // The mirror case: column 1's filter side runs ahead to row 6, while its
  // reconstruction side has written rows 0 and 1 and column 2 has freed
  // them. The filter's row 6 must wait alone, and the reconstruction side's
  // row 2, issued later, completes row 2 so that column 2 can free it.
  task automatic test_edge_filter_ahead();
    int taken;
    rsp_ready_percent = 100;
    column_running[1] = 1;
    column_running[2] = 1;
    fork
      begin
        for (int row = 0; row < 2; row++) begin
          edge_row_release(1, row);
          edge_row_writes(1, RECON_PORT, row);
        end
        edge_row_release(1, 2);
        for (int row = 0; row < 7; row++)
          edge_row_writes(1, FILTER_PORT, row);
        wait_cycles(400);
        taken = agents[1][FILTER_PORT].accepted - 2 - 6 * LEFT_GROUPS;
        if (!agents[1][FILTER_PORT].busy())
          fail("edge case not reached: row 6 of column 1's filter side did not wait at the edge store");
        else if (taken > FIFTH_ROW_WRITES)
          fail($sformatf("column 1's filter port took %0d writes of row 6, at most %0d allowed", taken,
                         FIFTH_ROW_WRITES));
        else
          $display("NOTE cycle %0d: column 1's filter port took %0d writes of row 6 and waits", cycle, taken);
        edge_row_writes(1, RECON_PORT, 2);
        wait_cycles(60);
        if (agents[1][RECON_PORT].busy())
          fail("column 1's reconstruction writes of row 2 waited behind the filter side's fifth row");
      end
      begin
        for (int row = 0; row < 3; row++)
          edge_fetch_row(2, row != 0);
      end
    join
    wait_idle(1);
    column_running[1] = 0;
    column_running[2] = 0;
  endtask

  // Column east fetches a complete row of column west with no write waiting,
  // then the next row while both sides of column west stream tile-edge
  // writes of two further rows. A fetch waits for at most one write, and a
  // write takes the store for one cycle, so the second row's fetch and reads
  // may take at most LEFT_GROUPS cycles longer than the first. The writes
  // must still be streaming when the last read returns, or the case was not
  // reached.
  task automatic edge_fetch_turns(int west);
    int east = west + 1;
    int t_fetch[2];
    int t_read[2];
    int t_write[2];
    longint span[2];
    longint writes_end;
    column_running[west] = 1;
    column_running[east] = 1;
    for (int i = 0; i < 2; i++) begin
      t_fetch[i] = new_tag();
      t_read[i] = new_tag();
      t_write[i] = new_tag();
    end

    for (int row = 0; row < 2; row++) begin
      edge_row_release(west, row);
      edge_row_writes(west, RECON_PORT, row);
      edge_row_writes(west, FILTER_PORT, row);
    end
    wait_idle(west);
    edge_fetch_row(east, 0, t_fetch[0], t_read[0]);
    edge_refill(east);

    for (int row = 2; row < 4; row++) begin
      edge_row_release(west, row);
      for (int g = 0; g < LEFT_GROUPS; g++) begin
        bit last = row == 3 && g == LEFT_GROUPS - 1;
        issue_to(west, RECON_PORT, edge_write_item(RECON_PORT, row % 2, g), last ? t_write[0] : -1);
        issue_to(west, FILTER_PORT, edge_write_item(FILTER_PORT, row % 2, g), last ? t_write[1] : -1);
      end
    end
    wait_cycles(8);
    edge_fetch_row(east, 0, t_fetch[1], t_read[1]);
    wait_idle(west);

    for (int i = 0; i < 2; i++)
      if (!tag_cycle.exists(t_fetch[i]) || !tag_response.exists(t_read[i]) || !tag_cycle.exists(t_write[i])) begin
        fail($sformatf("column %0d: a fetch, read or write of the edge-store turns was not seen", east));
        return;
      end
    for (int i = 0; i < 2; i++)
      span[i] = tag_response[t_read[i]] - tag_cycle[t_fetch[i]] + 1;
    writes_end = tag_cycle[t_write[0]] > tag_cycle[t_write[1]] ? tag_cycle[t_write[0]] : tag_cycle[t_write[1]];
    if (span[1] > span[0] + LEFT_GROUPS)
      fail($sformatf("column %0d: a row's fetch and reads took %0d cycles while column %0d wrote, %0d alone, at most %0d allowed",
                     east, span[1], west, span[0], span[0] + LEFT_GROUPS));
    else if (writes_end <= tag_response[t_read[1]])
      fail($sformatf("edge-store turns not reached: column %0d's writes ended in cycle %0d, before column %0d's last read of cycle %0d",
                     west, writes_end, east, tag_response[t_read[1]]));
    else
      $display("NOTE cycle %0d: column %0d fetched and read a row in %0d cycles while column %0d wrote, %0d alone",
               tag_response[t_read[1]], east, span[1], west, span[0]);
    column_running[west] = 0;
    column_running[east] = 0;
  endtask

  task automatic test_edge_fetch_turns();
    rsp_ready_percent = 100;
    for (int west = 0; west < COLUMNS - 1; west++)
      edge_fetch_turns(west);
  endtask

  // With every response held, each port takes RESPONSE_CREDITS reads, and
  // requests without read go on behind them
  task automatic response_credits();
    int t_pred[COLUMNS];
    int t_filter[COLUMNS];
    for (int col = 0; col < COLUMNS; col++) begin
      column_running[col] = 1;
      t_pred[col] = new_tag();
      t_filter[col] = new_tag();
    end
    rsp_hold = 1;
    for (int col = 0; col < COLUMNS; col++) begin
      for (int g = 0; g < RESPONSE_CREDITS; g++) begin
        issue_to(col, PRED_PORT, read_item(0, 0, 300 + g, 0));
        issue_to(col, FILTER_PORT, read_item(0, 0, 300 + g, 0));
      end
      for (int g = 0; g < 8; g++) begin
        issue_to(col, PRED_PORT, release_item(0, 0, 310 + g), g == 7 ? t_pred[col] : -1);
        issue_to(col, FILTER_PORT, filter_write_item(0, 0, 320 + g), g == 7 ? t_filter[col] : -1);
      end
    end
    wait_cycles(40);
    for (int col = 0; col < COLUMNS; col++) begin
      if (!tag_cycle.exists(t_pred[col]))
        fail($sformatf("column %0d: prediction releases waited behind %0d unanswered reads",
                       col, RESPONSE_CREDITS));
      if (!tag_cycle.exists(t_filter[col]))
        fail($sformatf("column %0d: filter writes waited behind %0d unanswered reads", col, RESPONSE_CREDITS));
    end
    rsp_hold = 0;
    for (int col = 0; col < COLUMNS; col++) begin
      wait_idle(col);
      column_running[col] = col == 0;
    end
  endtask

  task automatic wait_idle_except_pred();
    while (agents[0][RECON_PORT].busy() || agents[0][FILTER_PORT].busy())
      @(posedge clk);
    wait_cycles(4);
  endtask

  // ---------------------------------------------------------------------
  // Status registers across resets and snapshots. The model's counts and
  // error bits are logged every clk cycle, and a snapshot must hold the
  // whole set of one logged cycle.
  // ---------------------------------------------------------------------

  localparam int STATUS_REGISTERS = 3 * COLUMNS + 1;
  localparam int STATUS_ERRORS = 3 * COLUMNS;
  localparam int STATUS_GROUPS = 24;
  localparam int STATUS_POLLS = 60;
  // clk cycles from the edge that loads a read's data to the bench taking it
  localparam int STATUS_SAMPLE_DELAY = 8;

  // RECON, PRED and FILTER_COUNT of columns 0 to 3, then ERRORS
  typedef bit [32*STATUS_REGISTERS-1:0] status_regs_t;

  typedef struct {
    int        index;
    bit [31:0] value;
    bit        busy;
  } status_read_t;

  status_regs_t status_log[$];
  longint       status_log_cycle[$];
  bit           status_logging = 0;
  bit           status_traffic = 0;
  int           status_feeders = 0;
  event         status_command_edge;
  longint       status_edge_cycle = -1;
  longint       status_bound_cycle = -1;
  longint       status_read_cycle = 0;
  longint       status_reset_fell = -1;
  bit           status_reset_done = 0;
  int           status_busy_reads[STATUS_REGISTERS];
  int           status_old_reads = 0;
  int           status_new_reads = 0;

  function automatic bit [31:0] status_word(status_regs_t regs, int index);
    return regs[32*index +: 32];
  endfunction

  function automatic bit [11:0] status_address(int index);
    if (index == STATUS_ERRORS)
      return ERRORS_ADDRESS;
    return COUNTER_BASE + 12'(16 * (index / 3) + 4 * (index % 3));
  endfunction

  function automatic string status_name(int index);
    if (index == STATUS_ERRORS)
      return "ERRORS";
    case (index % 3)
      0: return $sformatf("RECON_COUNT%0d", index / 3);
      1: return $sformatf("PRED_COUNT%0d", index / 3);
      default: return $sformatf("FILTER_COUNT%0d", index / 3);
    endcase
  endfunction

  function automatic status_regs_t model_status();
    status_regs_t regs = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      regs[32*(3*c) +: 32] = model.column[c].recon_count;
      regs[32*(3*c+1) +: 32] = model.column[c].pred_count;
      regs[32*(3*c+2) +: 32] = model.column[c].filter_count;
    end
    regs[32*STATUS_ERRORS +: 32] = error_bits();
    return regs;
  endfunction

  // log
  always @(posedge clk)
    if (status_logging) begin
      status_log.push_back(model_status());
      status_log_cycle.push_back(cycle + 1);
    end

  // The pclk edge that completes a write of the snapshot command, and the
  // clk cycle a pclk cycle and SNAPSHOT_CYCLES clk cycles after it
  initial begin : status_window_monitor
    forever begin
      @(posedge pclk);
      if (presetn && apb_psel && apb_penable && apb_pready === 1'b1 && apb_pwrite &&
          apb_paddr == COMMAND_ADDRESS && apb_pwdata[1]) begin
        status_edge_cycle = cycle;
        status_bound_cycle = -1;
        -> status_command_edge;
        fork
          begin
            @(posedge pclk);
            repeat (SNAPSHOT_CYCLES) @(posedge clk);
            status_bound_cycle = cycle + 1;
          end
        join_none
      end
    end
  end

  // First logged cycle in first to last whose counts and error bits the
  // registers hold, or -1
  function automatic longint status_taken(status_regs_t regs, longint first, longint last);
    foreach (status_log[i])
      if (status_log_cycle[i] >= first && status_log_cycle[i] <= last && status_log[i] == regs)
        return status_log_cycle[i];
    return -1;
  endfunction

  function automatic status_regs_t status_logged(longint at);
    foreach (status_log[i])
      if (status_log_cycle[i] >= at)
        return status_log[i];
    return model_status();
  endfunction

  function automatic longint status_check_taken(status_regs_t regs, longint first, longint last, string what);
    longint at = status_taken(regs, first, last);
    status_regs_t early;
    status_regs_t late;
    if (at >= 0)
      return at;
    early = status_logged(first);
    late = status_logged(last);
    fail($sformatf("%s: the registers hold the counts and error bits of no single clk cycle from %0d to %0d",
                   what, first, last));
    for (int index = 0; index < STATUS_REGISTERS; index++)
      $display("NOTE   %s reads %08h; the model had %08h in cycle %0d and %08h in cycle %0d", status_name(index),
               status_word(regs, index), status_word(early, index), first, status_word(late, index), last);
    return -1;
  endfunction

  // With the jitter model, a snapshot must also meet the specification's
  // copy edge: the fourth clk edge after the write of the command, or the
  // fifth after a missed edge. The counters count a transfer two edges after
  // its handshake at the ports, which the log holds.
`ifdef SYNC_JITTER
  localparam int COPY_EDGE = 5;
  localparam int COUNT_DELAY = 2;
`endif

  function automatic void status_check_copy(status_regs_t regs, longint first, string what);
`ifdef SYNC_JITTER
    longint last = status_edge_cycle + COPY_EDGE - COUNT_DELAY;
    if (status_taken(regs, first, last) < 0)
      fail($sformatf("%s: the registers hold counts from after clk edge %0d after the command (logged cycle %0d)",
                     what, COPY_EDGE, last));
`endif
  endfunction

  // APB access

  // A read whose setup phase starts at the current falling edge of pclk. It
  // returns at the falling edge after its access phase, where the next
  // transfer may start its setup phase at once.
  task automatic apb_read_at(input bit [11:0] address, output bit [31:0] data);
    int waits = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    apb_pwdata = bus_noise.next();
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #2.5;
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (pclk_since_release > 6 && waits == 1)
        fail($sformatf("APB read of %03h has a wait state outside reset", address));
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB read of %03h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    data = apb_prdata;
    status_read_cycle = cycle;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB read of %03h: pslverr %b", address, apb_pslverr));
    @(negedge pclk);
  endtask

  task automatic apb_write_at(input bit [11:0] address, input bit [31:0] data);
    int waits = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #2.5;
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB write of %03h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB write of %03h: pslverr %b", address, apb_pslverr));
    @(negedge pclk);
  endtask

  // Every snapshot register, back to back
  task automatic status_read_all(output status_regs_t regs);
    bit [31:0] value;
    regs = '0;
    @(negedge pclk);
    for (int index = 0; index < STATUS_REGISTERS; index++) begin
      apb_read_at(status_address(index), value);
      regs[32*index +: 32] = value;
    end
    apb_idle();
  endtask

  // Polls STATUS back to back until the command bit clears. last_busy is
  // the cycle at which the last busy value was loaded.
  task automatic status_wait(input int index, input string what, output longint last_busy);
    bit [31:0] value;
    int polls = 0;
    last_busy = -1;
    @(negedge pclk);
    do begin
      apb_read_at(STATUS_ADDRESS, value);
      if (value[index])
        last_busy = status_read_cycle - STATUS_SAMPLE_DELAY;
      polls++;
    end while (value[index] && polls < STATUS_POLLS);
    apb_idle();
    if (value[index])
      fail($sformatf("%s: command bit %0d still busy after %0d reads of STATUS", what, index, polls));
  endtask

  // A snapshot under whatever traffic runs, which must hold the counts and
  // error bits of one cycle from the write of the command to the bound.
  // busy gives the clk cycles for which STATUS was seen busy.
  task automatic status_snapshot(output status_regs_t regs, output int busy, input string what);
    longint first = cycle;
    longint last_busy;
    apb_write(COMMAND_ADDRESS, 32'h2);
    status_wait(1, what, last_busy);
    status_read_all(regs);
    void'(status_check_taken(regs, first, status_bound_cycle, what));
    status_check_copy(regs, first, what);
    busy = int'(last_busy - status_edge_cycle);
  endtask

  task automatic status_expect_same(status_regs_t want, string when);
    status_regs_t regs;
    status_read_all(regs);
    for (int index = 0; index < STATUS_REGISTERS; index++)
      if (status_word(regs, index) != status_word(want, index))
        fail($sformatf("%s reads %08h %s, expected %08h", status_name(index),
                       status_word(regs, index), when, status_word(want, index)));
  endtask

  // Registers as an APB reset leaves them, with no apply since
  task automatic status_expect_reset(string when);
    status_expect_same('0, when);
    apb_expect(CONTROL_ADDRESS, CONTROL_RESET, {"CONTROL ", when});
    apb_expect(STATUS_ADDRESS, 0, {"STATUS ", when});
  endtask

  // No count went back across an APB reset, and the error bits stayed
  function automatic void status_expect_counting(status_regs_t previous, status_regs_t current, string what);
    for (int index = 0; index < STATUS_ERRORS; index++)
      if (status_word(current, index) < status_word(previous, index))
        fail($sformatf("%s reads %0d after %s, below the %0d of the snapshot before it", status_name(index),
                       status_word(current, index), what, status_word(previous, index)));
    if (status_word(current, STATUS_ERRORS) != status_word(previous, STATUS_ERRORS))
      fail($sformatf("ERRORS reads %08h after %s, %08h before it", status_word(current, STATUS_ERRORS), what,
                     status_word(previous, STATUS_ERRORS)));
  endfunction

  // A snapshot command, then gap idle pclk cycles and back to back reads of
  // the registers from first on, with a read of STATUS after the first ahead
  // of them and after each one that follows. A read was taken while the
  // snapshot was busy when a later STATUS read still shows it busy.
  task automatic read_while_busy(input int first, input int count, input int ahead, input int gap,
                                 output status_read_t reads[$]);
    bit [31:0] value;
    int confirmed = 0;
    reads.delete();
    @(negedge pclk);
    apb_write_at(COMMAND_ADDRESS, 32'h2);
    if (gap > 0) begin
      apb_idle();
      repeat (gap)
        @(negedge pclk);
    end
    for (int n = 0; n < count; n++) begin
      status_read_t read;
      read.index = (first + n) % STATUS_REGISTERS;
      read.busy = 0;
      apb_read_at(status_address(read.index), read.value);
      reads.push_back(read);
      if (n + 1 < ahead)
        continue;
      apb_read_at(STATUS_ADDRESS, value);
      if (!value[1])
        break;
      confirmed = reads.size();
    end
    apb_idle();
    for (int i = 0; i < confirmed; i++)
      reads[i].busy = 1;
  endtask

  // Each read gives the whole word of the snapshot before, of the new one
  // or of other, a snapshot that the new one could also have been. Once a
  // column has shown a newer snapshot it must not show the one before again.
  function automatic void status_check_reads(status_read_t reads[$], status_regs_t previous, status_regs_t current,
                                             status_regs_t other, string what);
    bit shown_new[COLUMNS];
    for (int c = 0; c < COLUMNS; c++)
      shown_new[c] = 0;
    foreach (reads[i]) begin
      int index = reads[i].index;
      bit [31:0] value = reads[i].value;
      if (reads[i].busy) begin
        status_busy_reads[index] = status_busy_reads[index] + 1;
        if (value == status_word(previous, index) && value != status_word(current, index))
          status_old_reads++;
      end
      if (value == status_word(current, index) && value != status_word(previous, index))
        status_new_reads++;
      if (index == STATUS_ERRORS && value[31:8] != 0)
        fail($sformatf("%s: ERRORS read %0d gives %08h, with bits set above bit 7", what, i, value));
      for (int c = 0; c < COLUMNS; c++) begin
        bit [31:0] mask = index == STATUS_ERRORS ? 32'h3 << (2 * c) : 32'hFFFF_FFFF;
        bit [31:0] got = value & mask;
        bit [31:0] old_word = status_word(previous, index) & mask;
        bit [31:0] new_word = status_word(current, index) & mask;
        bit [31:0] other_word = status_word(other, index) & mask;
        if (index != STATUS_ERRORS && index / 3 != c)
          continue;
        if (got != old_word && got != new_word && got != other_word) begin
          fail($sformatf("%s: %s read %0d gives %08h, not the %08h of the snapshot before nor the %08h of the new one",
                         what, status_name(index), i, value, status_word(previous, index),
                         status_word(current, index)));
        end else if (got != old_word) begin
          shown_new[c] = 1;
        end else if (got != new_word && got != other_word && shown_new[c]) begin
          fail($sformatf("%s: %s read %0d shows column %0d's snapshot before again, after a newer one",
                         what, status_name(index), i, c));
        end
      end
    end
  endfunction

  // Traffic

  // Rounds on above groups 0 to STATUS_GROUPS-1 of one column: both readers
  // read and release each group and the pipe writes it again. A round waits
  // only on the rounds before it, so the traffic stops cleanly after any
  // whole round.
  task automatic status_feed(int col);
    port_agent pred_agent = agents[col][PRED_PORT];
    port_agent filter_agent = agents[col][FILTER_PORT];
    port_agent recon_agent = agents[col][RECON_PORT];
    while (status_traffic) begin
      item_t pred[$];
      item_t filter[$];
      item_t recon[$];
      if (pred_agent.queue.size() > 8 || filter_agent.queue.size() > 8 || recon_agent.queue.size() > 8) begin
        @(posedge clk);
        continue;
      end
      for (int g = 0; g < STATUS_GROUPS; g++) begin
        item_t item;
        if (stimulus.chance(20))
          pred.push_back(read_item(0, 0, g, 0));
        pred.push_back(read_item(0, 0, g, 1));
        item = read_item(0, 0, g, 1);
        if (stimulus.chance(30)) begin
          item.request.write = 1;
          item.request.data = stimulus.record();
        end
        filter.push_back(item);
        if (stimulus.chance(15))
          filter.push_back(filter_write_item(0, 0, 256 + g));
        recon.push_back(recon_item(0, 0, g));
      end
      push_items(col, PRED_PORT, pred, -1);
      push_items(col, FILTER_PORT, filter, -1);
      push_items(col, RECON_PORT, recon, -1);
    end
    status_feeders--;
  endtask

  task automatic status_start();
    status_traffic = 1;
    for (int col = 0; col < COLUMNS; col++) begin
      column_running[col] = 1;
      status_feeders++;
      fork
        automatic int c = col;
        begin
          status_feed(c);
        end
      join_none
    end
  endtask

  task automatic status_stop();
    status_traffic = 0;
    while (status_feeders != 0)
      @(posedge clk);
    for (int col = 0; col < COLUMNS; col++) begin
      wait_idle(col);
      column_running[col] = 0;
    end
  endtask

  // Protocol errors on the filter ports, which never wait for them: a
  // left-column write with group[8:5] set for bit 2n and an empty request
  // for bit 2n+1
  task automatic status_errors(bit [7:0] bits);
    int tags[$];
    for (int col = 0; col < COLUMNS; col++) begin
      int tag;
      if (bits[2*col]) begin
        tag = new_tag();
        tags.push_back(tag);
        issue_to(col, FILTER_PORT, filter_write_item(1, 0, 9'h1E0 | col), tag);
      end
      if (bits[2*col+1]) begin
        tag = new_tag();
        tags.push_back(tag);
        issue_to(col, FILTER_PORT, make_item(blank_request()), tag);
      end
    end
    foreach (tags[i])
      while (!tag_cycle.exists(tags[i]))
        @(posedge clk);
    wait_cycles(8);
  endtask

  // Resets

  // rst_n alone, falling mid-cycle with every port idle
  task automatic status_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    reset_active = 1;
    status_reset_fell = cycle;
    model.reset();
    for (int col = 0; col < COLUMNS; col++) begin
      column_off[col] = 0;
      pred_hold[col] = 0;
      filter_hold[col] = 0;
      for (int p = 0; p < 3; p++) begin
        port_agent a = agents[col][p];
        a.flush();
        a.progress = -1;
      end
    end
  endtask

  // presetn alone, falling mid-cycle and rising at a falling edge of pclk
  task automatic status_apb_reset(int cycles);
    @(negedge pclk);
    #3.3;
    presetn = 0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
  endtask

  // Runs

  task automatic status_setup();
    rsp_ready_percent = 90;
    gap_percent = 10;
    status_logging = 1;
    for (int index = 0; index < STATUS_REGISTERS; index++)
      status_busy_reads[index] = 0;
  endtask

  // presetn alone clears the snapshot registers until the next snapshot,
  // while the main domain counts on
  task automatic test_status_presetn();
    status_regs_t previous;
    status_regs_t current;
    int offsets[$];
    int busy;
    int unused;
    int unsigned taken;
    status_setup();
    status_errors(8'h24);
    status_start();
    wait_cycles(120);

    // a snapshot under traffic, every register non-zero and held
    status_snapshot(previous, busy, "snapshot before presetn");
    for (int index = 0; index < STATUS_REGISTERS; index++)
      if (status_word(previous, index) == 0)
        fail($sformatf("%s reads 0 after a snapshot under traffic", status_name(index)));
    wait_cycles(100);
    status_expect_same(previous, "100 cycles after the snapshot");

    // presetn alone
    taken = accepted_total();
    status_apb_reset(4);
    if (accepted_total() == taken)
      fail("no request was accepted while presetn was low");
    status_expect_reset("after presetn");

    // the counters were not reset
    status_snapshot(current, unused, "first snapshot after presetn");
    status_expect_counting(previous, current, "presetn");

    // presetn while a snapshot is busy, from the request to the end of the
    // handshake. Short pulses end while the acknowledge of the dropped
    // command is still on its way, and it must not load the registers.
    offsets = '{11, 14, 24, busy / 2, busy - 8};
    foreach (offsets[i]) begin
      int hold = i % 2 == 0 ? 1 : 3;
      previous = current;
      status_reset_done = 0;
      fork
        automatic int delay = offsets[i];
        automatic int cycles = hold;
        begin
          @(status_command_edge);
          repeat (delay) @(posedge clk);
          #(period_ns * 0.3);
          presetn = 0;
          repeat (cycles) @(posedge pclk);
          @(negedge pclk);
          presetn = 1;
          status_reset_done = 1;
        end
      join_none
      apb_write(COMMAND_ADDRESS, 32'h2);
      while (!status_reset_done)
        @(negedge pclk);
      apb_expect(STATUS_ADDRESS, 0, $sformatf("STATUS after presetn %0d cycles into a snapshot", offsets[i]));
      apb_expect(CONTROL_ADDRESS, CONTROL_RESET,
                 $sformatf("CONTROL after presetn %0d cycles into a snapshot", offsets[i]));
      wait_cycles(40);
      status_expect_same('0, $sformatf("after presetn %0d cycles into a snapshot", offsets[i]));
      status_snapshot(current, unused, $sformatf("snapshot after presetn %0d cycles into one", offsets[i]));
      status_expect_counting(previous, current, "presetn during a snapshot");
    end
    $display("NOTE presetn %0d to %0d clk cycles after the snapshot command, for 1 or 3 pclk cycles; an undisturbed snapshot is busy for at least %0d",
             offsets[0], offsets[offsets.size()-1], busy);
    status_stop();
  endtask

  // rst_n alone while a snapshot is busy, falling from before the clk copy
  // to the end of the handshake and rising from there to after the pclk
  // copy. Each command follows a snapshot under traffic and then a pause, so
  // the only whole words are those of that snapshot, the counts of the pause
  // and zero after the reset.
  task automatic test_status_main_reset();
    status_regs_t previous;
    status_regs_t current;
    status_regs_t quiet;
    status_read_t reads[$];
    int offsets[$];
    int holds[6] = '{16, 34, 8, 24, 14, 10};
    int busy;
    int unused;
    int copies_before = 0;
    int copies_after = 0;
    longint first;
    longint last_busy;
    longint at;
    status_setup();
    apply_control(32'h0000_010F);
    status_errors(8'h24);
    status_start();
    wait_cycles(80);
    status_snapshot(previous, busy, "first snapshot");

    // with no command busy, rst_n leaves every register as it is
    status_stop();
    status_reset_assert();
    main_reset_release(12);
    wait_cycles(20);
    status_expect_same(previous, "after rst_n");
    apb_expect(CONTROL_ADDRESS, 32'h0000_010F, "CONTROL after rst_n");
    apb_expect(STATUS_ADDRESS, 32'h0000_00F0, "STATUS after rst_n");

    offsets = '{0, 6, 11, 16, 24};
    offsets.push_back(busy - 6);
    foreach (offsets[i]) begin
      status_errors(8'(1 << i) | 8'h40);
      status_start();
      wait_cycles(20);
      status_snapshot(previous, unused, "snapshot before the command");
      wait_cycles(stimulus.below(30));
      status_stop();
      quiet = model_status();
      status_reset_done = 0;
      fork
        automatic int delay = offsets[i];
        automatic int hold = holds[i];
        begin
          @(status_command_edge);
          repeat (delay) @(posedge clk);
          status_reset_assert();
          main_reset_release(hold);
          status_reset_done = 1;
        end
      join_none
      first = cycle;
      read_while_busy((5 * i) % STATUS_REGISTERS, 6, 1 + i % 3, 0, reads);
      while (!status_reset_done)
        @(posedge clk);
      status_wait(1, $sformatf("snapshot across rst_n %0d cycles after the command", offsets[i]), last_busy);
      status_read_all(current);
      at = status_check_taken(current, first, cycle,
                              $sformatf("snapshot across rst_n %0d cycles after the command", offsets[i]));
      if (at >= 0 && at < status_reset_fell) begin
        copies_before++;
        $display("NOTE rst_n %0d to %0d cycles after the snapshot command: the snapshot holds the counts from before it",
                 offsets[i], offsets[i] + holds[i]);
      end else if (at >= 0) begin
        copies_after++;
        $display("NOTE rst_n %0d to %0d cycles after the snapshot command: the snapshot holds the counts from after it",
                 offsets[i], offsets[i] + holds[i]);
      end
      status_check_reads(reads, previous, current, current == quiet ? '0 : quiet,
                         $sformatf("reads across rst_n %0d cycles after the command", offsets[i]));
      previous = current;
    end
    $display("NOTE rst_n %0d to %0d clk cycles after the snapshot command: %0d snapshots hold the counts from before it, %0d from after it",
             offsets[0], offsets[offsets.size()-1], copies_before, copies_after);
  endtask

  // rst_n alone, asserted once the pclk side has seen the acknowledge and
  // held until the pclk copies have loaded. The request then falls while the
  // main domain is in reset, so the snapshot must keep the counts and error
  // bits of its load edge, from before the reset. Traffic stops before each
  // command, and those are the counts of the pause.
  task automatic test_status_late_reset();
    status_regs_t quiet;
    status_regs_t current;
    int offsets[4] = '{20, 22, 24, 27};
    int holds[4] = '{40, 48, 44, 52};
    int kept = 0;
    longint last_busy;
    status_setup();
    foreach (offsets[i]) begin
      status_errors(8'(1 << (2 * (i % 4))) | 8'(2 << (2 * ((i + 1) % 4))));
      status_start();
      wait_cycles(60 + stimulus.below(40));
      status_stop();
      quiet = model_status();
      status_reset_done = 0;
      fork
        automatic int delay = offsets[i];
        automatic int hold = holds[i];
        begin
          @(status_command_edge);
          repeat (delay) @(posedge clk);
          status_reset_assert();
          main_reset_release(hold);
          status_reset_done = 1;
        end
      join_none
      apb_write(COMMAND_ADDRESS, 32'h2);
      while (!status_reset_done)
        @(posedge clk);
      status_wait(1, $sformatf("snapshot with rst_n %0d cycles after the command", offsets[i]), last_busy);
      status_read_all(current);
      if (current == quiet)
        kept++;
      for (int index = 0; index < STATUS_REGISTERS; index++)
        if (status_word(current, index) != status_word(quiet, index))
          fail($sformatf("%s reads %08h after rst_n %0d to %0d cycles after the snapshot command, expected the %08h from before it",
                         status_name(index), status_word(current, index), offsets[i], offsets[i] + holds[i],
                         status_word(quiet, index)));
      wait_cycles(20);
    end
    $display("NOTE rst_n from %0d to %0d clk cycles after the snapshot command, held past the pclk copies: %0d of %0d snapshots kept the counts from before it",
             offsets[0], offsets[$size(offsets)-1], kept, $size(offsets));
  endtask

  // Reads of every snapshot register while a snapshot is busy under traffic.
  // Snapshots go on until each register has been read while busy, because
  // how many reads fit in the busy time depends on the crossing.
  task automatic test_status_reads();
    status_regs_t previous;
    status_regs_t current;
    status_read_t reads[$];
    int busy;
    int next = 0;
    int round = 0;
    bit covered = 0;
    longint first;
    longint last_busy;
    status_setup();
    status_start();
    wait_cycles(100);
    status_snapshot(previous, busy, "first snapshot");
    while (!covered && round < 20) begin
      if (round % 2 == 0)
        status_errors(8'(1) << (round / 2 % 8));
      wait_cycles(10 + stimulus.below(30));
      first = cycle;
      read_while_busy(next, 5, 1 + round % 3, round / 3 % 2, reads);
      status_wait(1, $sformatf("snapshot %0d", round + 2), last_busy);
      status_read_all(current);
      void'(status_check_taken(current, first, status_bound_cycle, $sformatf("snapshot %0d", round + 2)));
      status_check_copy(current, first, $sformatf("snapshot %0d", round + 2));
      status_check_reads(reads, previous, current, current, $sformatf("reads during snapshot %0d", round + 2));
      foreach (reads[i])
        if (reads[i].busy)
          next = (reads[i].index + 1) % STATUS_REGISTERS;
      previous = current;
      round++;
      covered = 1;
      for (int index = 0; index < STATUS_REGISTERS; index++)
        if (status_busy_reads[index] == 0)
          covered = 0;
    end
    for (int index = 0; index < STATUS_REGISTERS; index++)
      if (status_busy_reads[index] == 0)
        fail($sformatf("%s was never read while a snapshot was busy", status_name(index)));
    if (status_new_reads == 0)
      fail("no read right after a snapshot command returned the new snapshot");
    $display("NOTE %0d snapshots; reads while busy gave the snapshot before %0d times, and %0d reads right after a command the new one",
             round, status_old_reads, status_new_reads);
    status_stop();
  endtask

  // Accesses whose setup phase is the first pclk cycle after presetn rises,
  // then requests and APB writes in the first cycles after rst_n rises
  task automatic test_status_first_cycle();
    status_regs_t regs;
    status_regs_t current;
    bit [31:0] value;
    bit slverr;
    int busy;
    int unsigned column3;
    longint first;
    longint last_busy;
    status_setup();
    status_errors(8'h81);
    status_start();
    wait_cycles(100);

    for (int step = 0; step < 7; step++) begin
      if (step < 2)
        status_snapshot(regs, busy, "snapshot before presetn");
      if (step == 3)
        apply_control(32'h0000_000F);
      if (step == 6) begin
        apply_control(32'h0000_0007);
        column3 = agents[3][RECON_PORT].accepted + agents[3][PRED_PORT].accepted + agents[3][FILTER_PORT].accepted;
      end else begin
        apb_write(CONTROL_ADDRESS, 32'h0000_0105);
      end

      // presetn rises at a falling edge, or 2 ns before a rising edge, with
      // the setup phase driven at once
      @(negedge pclk);
      #3.3;
      presetn = 0;
      repeat (3) @(posedge pclk);
      if (step % 2 == 0) begin
        @(negedge pclk);
      end else begin
        @(posedge pclk);
        #8;
      end
      presetn = 1;
      first = cycle;
      case (step)
        0, 1, 2, 3: begin
          bit [11:0] address = step == 0 ? COUNTER_BASE + 12'h028 : step == 1 ? ERRORS_ADDRESS :
                               step == 2 ? CONTROL_ADDRESS : STATUS_ADDRESS;
          bit [31:0] want = step == 2 ? CONTROL_RESET : 0;
          apb_access(0, address, 0, value, slverr, 1);
          if (value !== want || slverr !== 1'b0)
            fail($sformatf("read of %03h in the first cycle after presetn: %08h pslverr %b, expected %08h",
                           address, value, slverr, want));
        end
        4: begin
          apb_access(1, CONTROL_ADDRESS, 32'h0000_010A, value, slverr, 1);
          if (slverr !== 1'b0)
            fail("write of CONTROL in the first cycle after presetn sets pslverr");
          apb_expect(CONTROL_ADDRESS, 32'h0000_010A, "CONTROL written in the first cycle after presetn");
        end
        5: begin
          apb_access(1, COMMAND_ADDRESS, 32'h2, value, slverr, 1);
          if (slverr !== 1'b0)
            fail("snapshot command in the first cycle after presetn sets pslverr");
          status_wait(1, "snapshot written in the first cycle after presetn", last_busy);
          status_read_all(current);
          void'(status_check_taken(current, first, status_bound_cycle,
                                   "snapshot written in the first cycle after presetn"));
          status_check_copy(current, first, "snapshot written in the first cycle after presetn");
          status_expect_counting(regs, current, "presetn");
        end
        default: begin
          // the main domain kept column 3 off across presetn
          column_off[3] = 0;
          apb_access(1, COMMAND_ADDRESS, 32'h1, value, slverr, 1);
          if (slverr !== 1'b0)
            fail("apply command in the first cycle after presetn sets pslverr");
          status_wait(0, "apply written in the first cycle after presetn", last_busy);
          apb_expect(STATUS_ADDRESS, 32'h0000_00F0, "STATUS after the apply of the first cycle after presetn");
          wait_cycles(60);
          if (agents[3][RECON_PORT].accepted + agents[3][PRED_PORT].accepted +
              agents[3][FILTER_PORT].accepted == column3)
            fail("column 3 took no request after the apply of the first cycle after presetn");
        end
      endcase
    end

    // rst_n leaves CONTROL and STATUS as they are; requests and the
    // snapshot command come in the first cycles after it rises
    status_stop();
    apply_control(32'h0000_0007);
    status_reset_assert();
    status_start();
    main_reset_release(12);
    first_cycle_check = 1;
    first = cycle;
    apb_write(COMMAND_ADDRESS, 32'h2);
    status_wait(1, "snapshot written as rst_n rose", last_busy);
    status_read_all(current);
    void'(status_check_taken(current, first, status_bound_cycle, "snapshot written as rst_n rose"));
    status_check_copy(current, first, "snapshot written as rst_n rose");
    apb_expect(CONTROL_ADDRESS, 32'h0000_0007, "CONTROL after rst_n");
    apb_expect(STATUS_ADDRESS, 32'h0000_0070, "STATUS after rst_n");
    if (status_word(current, 9) + status_word(current, 10) + status_word(current, 11) == 0)
      fail("column 3 took no request in the first cycles after rst_n, which restores its enable");

    // an apply in the first pclk cycle after rst_n rises takes CONTROL again
    apb_write(CONTROL_ADDRESS, 32'h0000_000B);
    wait_cycles(100);
    status_stop();
    status_reset_assert();
    status_start();
    main_reset_release(10);
    first_cycle_check = 1;
    apb_write(COMMAND_ADDRESS, 32'h1);
    status_wait(0, "apply written as rst_n rose", last_busy);
    column_off[2] = 1;
    apb_expect(STATUS_ADDRESS, 32'h0000_00B0, "STATUS after the apply written as rst_n rose");
    wait_cycles(60);
    apply_control(32'h0000_000F);
    wait_cycles(60);
    status_snapshot(current, busy, "snapshot after the apply");
    status_stop();
  endtask

  // ---------------------------------------------------------------------
  // Figures and the end of a run
  // ---------------------------------------------------------------------

  task automatic report_figures();
    int port_cycles = 0;
    int measured = 0;
    int port_max[3] = '{0, 0, 0};
    int all_busy = -1;
    int edge_rate = -1;
    foreach (bursts[tag]) begin
      burst_stat b = bursts[tag];
      if (b.fetch) begin
        if (b.responses == b.size && b.first >= 0) begin
          int rate = int'((longint'(b.size) * 1000) / (b.last_response - b.first + 1));
          if (rate > edge_rate)
            edge_rate = rate;
        end
      end else if (b.transfers == 32 && b.isolated) begin
        int span = int'(b.last - b.first + 1);
        measured++;
        if (span > CTU_PORT_CYCLES)
          fail($sformatf("column %0d %s port took %0d cycles for a CTU of 32 groups, at most %0d allowed",
                         b.column, port_name(b.port), span, CTU_PORT_CYCLES));
        if (span > port_cycles)
          port_cycles = span;
        if (span > port_max[b.port])
          port_max[b.port] = span;
      end
    end
    for (int col = 0; col < COLUMNS; col++)
      if (busy_cycles[col] > 0) begin
        int rate = int'((busy_transfers[col] * 1000) / busy_cycles[col]);
        if (all_busy < 0 || rate < all_busy)
          all_busy = rate;
      end
    if (measured == 0)
      fail("no CTU burst ran alone on its partition, so ctu_port_cycles was not measured");
    if (all_busy < 0)
      fail("no cycle had all ports of a partition busy");
    if (edge_rate < 0)
      fail("no edge fetch completed, so the edge-store read rate was not measured");
    $display("NOTE %0d isolated CTU bursts; longest on reconstruction %0d, prediction %0d, filter %0d cycles",
             measured, port_max[RECON_PORT], port_max[PRED_PORT], port_max[FILTER_PORT]);
    $display("FIGURE ctu_port_cycles %0d", port_cycles);
    $display("FIGURE all_busy_groups_per_cycle_x1000 %0d", all_busy);
    $display("FIGURE edge_groups_per_cycle_x1000 %0d", edge_rate);
  endtask

`ifdef SYNC_JITTER
  // Synchronizer model with missed edges in place of the design's own
  initial begin
    int unsigned jitter_seed = synchronizer_jitter_pkg::setting("sync_jitter_seed", 1);
    int unsigned jitter_percent = synchronizer_jitter_pkg::setting("sync_jitter_percent", 0);
    int unsigned jitter_cycles = synchronizer_jitter_pkg::setting("sync_jitter_cycles", 1);
    $display("NOTE synchronizer jitter seed %0d: %0d%% of crossing edges delayed by %0d cycle(s)",
             jitter_seed, jitter_percent, jitter_cycles);
  end

  // A jitter run that delayed nothing is a plain run
  function automatic void jitter_report();
    $display("NOTE synchronizer jitter: %0d of %0d crossing edges delayed", synchronizer_jitter_pkg::delayed_edges,
             synchronizer_jitter_pkg::crossing_edges);
    if (synchronizer_jitter_pkg::delayed_edges == 0)
      fail("the synchronizer jitter delayed no crossing edge");
  endfunction
`endif

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE test %s seed %0d: %0d cycles, %0t simulated", test_name, seed, cycle, $realtime);
`ifdef SYNC_JITTER
    jitter_report();
`endif
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // end of a run: nothing may still be owed or arrive unasked
  task automatic drain();
    wait_cycles(40);
    for (int col = 0; col < COLUMNS; col++) begin
      if (!column_idle(col))
        fail($sformatf("column %0d still has requests or responses outstanding at the end", col));
    end
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    noise = new(seed * 7919 + 13);
    bus_noise = new(seed * 104729 + 29);
    apb_idle();
    reset_all();
    case (test_name)
      "workload": test_workload();
      "filter_lag": test_filter_lag();
      "quadrants": test_quadrants();
      "pictures": test_pictures();
      "tile_edges": test_tile_edges();
      "streaming": test_streaming();
      "backpressure": test_backpressure();
      "main_reset": test_main_reset();
      "apb": test_apb();
      "short_rows": test_short_rows();
      "ordering": test_ordering();
      "edge_recon_ahead": test_edge_recon_ahead();
      "edge_filter_ahead": test_edge_filter_ahead();
      "edge_fetch_turns": test_edge_fetch_turns();
      "status_presetn": test_status_presetn();
      "status_main_reset": test_status_main_reset();
      "status_reads": test_status_reads();
      "status_late_reset": test_status_late_reset();
      "status_first_cycle": test_status_first_cycle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
