`timescale 1ns/1ps

module iowa_mqm_tb;
  import iowa_ref_model_pkg::*;

  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES);

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic enq_valid;
  logic enq_ready;
  logic [63:0] enq_data;
  logic free_valid;
  logic free_ready;
  logic [10:0] free_handle;
  logic event_valid;
  logic [QUEUE_WIDTH-1:0] event_queue;
  logic deq_req_valid;
  logic deq_req_ready;
  logic [QUEUE_WIDTH-1:0] deq_req_queue;
  logic deq_rsp_valid;
  logic [QUEUE_WIDTH-1:0] deq_rsp_queue;
  logic deq_rsp_last;
  logic deq_rsp_empty;
  logic [47:0] deq_rsp_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  iowa_mqm dut (.*);

  iowa_model m;
  real period_ns;
  string test_name;
  int seed;
  int cycle;
  int max_cycles;
  bit finished;

  // reset pins are moved only by the tick, at planned cycles
  int core_fall_at;
  int core_rise_at;
  int axi_fall_at;
  int axi_rise_at;
  int core_fall_cycle;
  int core_rise_cycle;
  int axi_fall_cycle;
  int axi_rise_cycle;
  int core_state;
  int axi_state;
  int core_resets;

  // outputs as seen in this cycle
  bit enq_ready_seen;
  bit deq_req_ready_seen;
  bit deq_req_ready_before;

  // buffer manager
  bit handle_reserved[NUM_HANDLES];
  int handle_mode;
  int handle_next;
  int handle_bank;
  bit [63:0] enq_fifo[$];
  bit [63:0] enq_plan[int];
  bit enq_stream;
  bit enq_hold_valid;
  bit [63:0] enq_hold_data;
  int enq_taken;
  int gen_multicast_percent;
  int gen_groups[$];
  int gen_queue_lo;
  int gen_queue_hi;
  int gen_length_lo;
  int gen_length_hi;
  int gen_nodrop_percent;
  int gen_hairpin_percent;
  int gen_idle_percent;
  int gen_ingress;

  // scheduler
  bit sched_on;
  bit sched_oracle;
  int sched_percent;
  int sched_max_outstanding;
  int sched_pointer;
  int sched_parity;
  int req_plan[int];
  bit req_persist;
  int req_persist_queue;
  int data_responses;
  int empty_responses;

  // handle return
  int free_ready_percent;
  bit free_hold_low;
  bit free_waiting;
  int free_waiting_handle;

  // register port master
  axi_op_c write_ops[$];
  axi_op_c read_ops[$];
  axi_op_c wop;
  axi_op_c rop;
  bit axi_jitter;
  bit previous_bvalid;
  bit previous_bready;
  bit [1:0] previous_bresp;
  bit previous_rvalid;
  bit previous_rready;
  bit [31:0] previous_rdata;
  bit [1:0] previous_rresp;
  int write_wait;
  int read_wait;
  bit port_reset_strict;

  // clocks: axi_clk toggles on every rising edge of clk, so its rising edges fall on every other one
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // a four-state simulator sees clk fall from X at time 0, which must not count as a cycle, or the
  // rising edges of axi_clk move from odd to even cycles
  always @(negedge clk)
    if (!finished && $realtime > 0)
      tick();

  function automatic void finish_run();
    finished = 1;
    $display("cycles %0d, descriptors taken %0d, responses %0d with data and %0d empty, core resets %0d",
             cycle, enq_taken, data_responses, empty_responses, core_resets);
    $display("exact checks: %0d responses (%0d within the stated freedom), %0d last flags (%0d within), %0d events",
             m.exact_responses, m.loose_responses, m.exact_lasts, m.loose_lasts, m.exact_events);
    if (m.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", m.errors, test_name);
    $finish;
  endfunction

  // handle pool of the buffer manager
  function automatic int alloc_handle();
    int start;
    int h;
    case (handle_mode)
      1: begin
        for (int i = 0; i < NUM_HANDLES; i++) begin
          h = (handle_next + i) % NUM_HANDLES;
          if (!handle_reserved[h]) begin
            handle_reserved[h] = 1;
            handle_next = (h + 1) % NUM_HANDLES;
            return h;
          end
        end
      end
      2: begin
        for (int i = 0; i < NUM_HANDLES / 4; i++) begin
          h = ((handle_next + 4 * i) % NUM_HANDLES) & ~3 | handle_bank;
          if (!handle_reserved[h]) begin
            handle_reserved[h] = 1;
            handle_next = (h + 4) % NUM_HANDLES;
            return h;
          end
        end
      end
      default: begin
        start = $urandom_range(NUM_HANDLES - 1, 0);
        for (int i = 0; i < NUM_HANDLES; i++) begin
          h = (start + i) % NUM_HANDLES;
          if (!handle_reserved[h]) begin
            handle_reserved[h] = 1;
            return h;
          end
        end
      end
    endcase
    return -1;
  endfunction

  function automatic int free_handles();
    int count;
    count = 0;
    for (int h = 0; h < NUM_HANDLES; h++)
      count += !handle_reserved[h];
    return count;
  endfunction

  // rst_n releases every handle the block held; unsent descriptors keep theirs
  function automatic void pool_reset();
    for (int h = 0; h < NUM_HANDLES; h++)
      handle_reserved[h] = 0;
    if (enq_hold_valid)
      handle_reserved[enq_hold_data[10:0]] = 1;
    foreach (enq_fifo[i])
      handle_reserved[enq_fifo[i][10:0]] = 1;
    foreach (enq_plan[c])
      handle_reserved[enq_plan[c][10:0]] = 1;
  endfunction

  function automatic bit [63:0] descriptor(bit multicast, int target, int length, int class_number,
                                           int ingress, bit hairpin, bit nodrop);
    int h;
    h = alloc_handle();
    if (h < 0) begin
      m.fail("bench fault: no free handle");
      h = 0;
    end
    return make_descriptor(h, length, class_number, ingress, multicast, target,
                           $urandom_range(65535, 0), $urandom_range(7, 0), hairpin, nodrop);
  endfunction

  function automatic bit generate_descriptor(output bit [63:0] data);
    int h;
    bit multicast;
    int target;
    h = alloc_handle();
    if (h < 0)
      return 0;
    multicast = gen_groups.size() > 0 && $urandom_range(99, 0) < gen_multicast_percent;
    if (multicast)
      target = gen_groups[$urandom_range(gen_groups.size() - 1, 0)];
    else
      target = $urandom_range(gen_queue_hi, gen_queue_lo);
    data = make_descriptor(h, $urandom_range(gen_length_hi, gen_length_lo), $urandom_range(7, 0),
                           (gen_ingress >= 0) ? gen_ingress : $urandom_range(15, 0), multicast, target,
                           $urandom_range(65535, 0), $urandom_range(7, 0),
                           $urandom_range(99, 0) < gen_hairpin_percent,
                           $urandom_range(99, 0) < gen_nodrop_percent);
    return 1;
  endfunction

  function automatic void write_may_land();
    shadow_c s;
    wop.judged = 0;
    s = m.shadow_of(wop.addr & 'hFFFC);
    if (s != null && wop.strobe == 4'hF) begin
      s.begin_write(wop.data & m.field_mask(wop.addr & 'hFFFC), cycle);
      s.abandon();
    end
  endfunction

  function automatic void begin_core_reset();
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_state = 1;
    core_resets++;
    m.core_reset();
    pool_reset();
    free_waiting = 0;
    // a write the slave held when the core went into reset may land or not
    if (wop != null && wop.address_done && !wop.done)
      write_may_land();
    if (rop != null && rop.address_done && !rop.done)
      rop.judged = 0;
  endfunction

  function automatic void begin_axi_reset();
    axi_rst_n = 1'b0;
    axi_fall_cycle = cycle;
    axi_state = 1;
    if (wop != null) begin
      m.write_abandon(wop);
      wop.aborted = 1;
      wop = null;
    end
    if (rop != null) begin
      rop.aborted = 1;
      rop = null;
    end
    foreach (write_ops[i])
      write_ops[i].aborted = 1;
    foreach (read_ops[i])
      read_ops[i].aborted = 1;
    write_ops.delete();
    read_ops.delete();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    previous_bvalid = 0;
    previous_rvalid = 0;
  endfunction

  function automatic void drive_resets();
    if (cycle == core_fall_at)
      begin_core_reset();
    if (cycle == core_rise_at) begin
      rst_n = 1'b1;
      core_rise_cycle = cycle;
      m.core_release(cycle);
    end
    if (axi_clk && axi_fall_at <= cycle && axi_fall_at > axi_fall_cycle)
      begin_axi_reset();
    if (axi_clk && axi_rise_at <= cycle && axi_rise_at > axi_rise_cycle && !axi_rst_n) begin
      axi_rst_n = 1'b1;
      axi_rise_cycle = cycle;
    end
  endfunction

  function automatic void judge_outputs();
    bit rsp_valid;
    bit ev_valid;
    enq_ready_seen = enq_ready === 1'b1;
    deq_req_ready_before = deq_req_ready_seen;
    deq_req_ready_seen = deq_req_ready === 1'b1;
    rsp_valid = deq_rsp_valid === 1'b1;
    ev_valid = event_valid === 1'b1;

    if (core_state == 1 && cycle >= core_fall_cycle + CORE_RESET_EDGES)
      core_state = 2;
    if (core_state == 2 && core_rise_cycle > core_fall_cycle && cycle >= core_rise_cycle + CORE_RESET_EDGES)
      core_state = 3;

    if (core_state != 1) begin
      if ($isunknown({enq_ready, deq_req_ready, free_valid, event_valid, deq_rsp_valid, scan_out}))
        m.fail("a control output of the core is unknown");
      if (rsp_valid && $isunknown({deq_rsp_last, deq_rsp_empty, deq_rsp_queue}))
        m.fail("deq_rsp_last, deq_rsp_empty or deq_rsp_queue unknown while deq_rsp_valid");
    end

    if (core_state == 2 || core_state == 3) begin
      if (rsp_valid || ev_valid || free_valid === 1'b1)
        m.fail($sformatf("event_valid, deq_rsp_valid or free_valid high during reset or clearing (%0b%0b%0b)",
                         ev_valid, rsp_valid, free_valid));
      if (enq_ready_seen || deq_req_ready_seen) begin
        if (core_state == 2)
          m.fail("enq_ready or deq_req_ready high while rst_n is asserted");
        else if (cycle < core_rise_cycle + CORE_RESET_EDGES + 500)
          m.fail($sformatf("ready rose %0d cycles after the reset ended, before the copy-count memory can be clear",
                           cycle - core_rise_cycle - CORE_RESET_EDGES));
        if (core_state == 3) begin
          core_state = 0;
          m.ready_seen = cycle;
        end
      end else if (core_state == 3 && cycle > core_rise_cycle + CORE_RESET_EDGES + 900) begin
        m.fail("enq_ready and deq_req_ready still low 900 cycles after the reset ended");
        core_state = 0;
      end
    end

    if (core_state == 0) begin
      int unsigned enable[2];
      if (m.control.values(cycle - 6, cycle, enable[0], enable[1]) == 1 && enable[0] == 0 && enq_ready_seen)
        m.fail("enq_ready high while CONTROL.ENQ_ENABLE is 0");
      m.observe_response(rsp_valid, deq_rsp_queue, deq_rsp_last === 1'b1, deq_rsp_empty === 1'b1, deq_rsp_data);
      if (rsp_valid) begin
        if (deq_rsp_empty === 1'b1)
          empty_responses++;
        else
          data_responses++;
      end
      // deq_req_ready falls in normal operation only for the free-FIFO credit, which also stops the walk
      if (!deq_req_ready_seen || !deq_req_ready_before)
        m.walk_may_stop();
      if (ev_valid)
        m.observe_event(event_queue);
      m.update_schedule(ev_valid, event_queue, rsp_valid, deq_rsp_queue, deq_rsp_last === 1'b1);
    end
  endfunction

  function automatic void drive_free();
    bit offered;
    bit ready;
    offered = free_valid === 1'b1;
    if (m.trace)
      $display("trace %0d: enq_ready %0b deq_req_ready %0b free_valid %0b", cycle, enq_ready_seen, deq_req_ready_seen, offered);
    if (core_state == 0 && free_waiting) begin
      if (!offered)
        m.fail($sformatf("free_valid fell before handle %0d was taken", free_waiting_handle));
      else if (free_handle != free_waiting_handle)
        m.fail($sformatf("free_handle changed from %0d to %0d before it was taken", free_waiting_handle, free_handle));
    end
    ready = !free_hold_low && $urandom_range(99, 0) < free_ready_percent;
    free_ready = ready;
    if (offered && ready) begin
      if (core_state == 0) begin
        if (m.observe_free(free_handle))
          handle_reserved[free_handle] = 0;
      end
    end
    free_waiting = core_state == 0 && offered && !ready;
    free_waiting_handle = free_handle;
  endfunction

  function automatic void drive_enqueue();
    bit planned;
    planned = 0;
    if (enq_plan.exists(cycle)) begin
      if (enq_hold_valid)
        m.fail($sformatf("bench fault: planned descriptor at cycle %0d meets a held one", cycle));
      enq_hold_valid = 1;
      enq_hold_data = enq_plan[cycle];
      enq_plan.delete(cycle);
      planned = 1;
    end
    if (!enq_hold_valid && enq_fifo.size() > 0) begin
      enq_hold_valid = 1;
      enq_hold_data = enq_fifo.pop_front();
    end
    if (!enq_hold_valid && enq_stream && $urandom_range(99, 0) >= gen_idle_percent)
      enq_hold_valid = generate_descriptor(enq_hold_data);
    enq_valid = enq_hold_valid;
    enq_data = enq_hold_valid ? enq_hold_data : {$urandom, $urandom};
    if (planned && !enq_ready_seen)
      m.fail($sformatf("planned descriptor at cycle %0d not taken: enq_ready low", cycle));
    if (enq_hold_valid && enq_ready_seen) begin
      if (core_state == 0) begin
        void'(m.enqueue(enq_hold_data));
        enq_taken++;
      end else
        handle_reserved[enq_hold_data[10:0]] = 0;
      enq_hold_valid = 0;
    end
  endfunction

  function automatic int choose_queue();
    for (int i = 0; i < NUM_QUEUES; i++) begin
      int q;
      q = (sched_pointer + i) % NUM_QUEUES;
      if (sched_parity >= 0 && (q & 1) != sched_parity)
        continue;
      if (m.outstanding[q] >= sched_max_outstanding)
        continue;
      if (m.requests.size() > 0 && m.requests[$].cycle == cycle - 1 && m.requests[$].queue == q)
        continue;
      if (m.scheduled[q] || (sched_oracle && m.queues[q].copies.size() > 0)) begin
        sched_pointer = q + 1;
        return q;
      end
    end
    return -1;
  endfunction

  function automatic void drive_requests();
    bit valid;
    bit planned;
    int q;
    valid = 0;
    planned = 0;
    q = 0;
    if (req_plan.exists(cycle)) begin
      valid = 1;
      planned = 1;
      q = req_plan[cycle];
      req_plan.delete(cycle);
    end else if (req_persist) begin
      valid = 1;
      q = req_persist_queue;
    end else if (sched_on && core_state == 0 && $urandom_range(99, 0) < sched_percent) begin
      q = choose_queue();
      valid = q >= 0;
    end
    deq_req_valid = valid;
    deq_req_queue = valid ? q[QUEUE_WIDTH-1:0] : QUEUE_WIDTH'($urandom);
    if (planned && !deq_req_ready_seen)
      m.fail($sformatf("planned request at cycle %0d not taken: deq_req_ready low", cycle));
    if (valid && deq_req_ready_seen) begin
      if (core_state == 0)
        m.request(q);
      if (!planned)
        req_persist = 0;
    end
  endfunction

  function automatic bit core_in_reset_at(int edge_cycle);
    if (edge_cycle < core_fall_cycle + 1 + CORE_RESET_EDGES)
      return 0;
    return core_rise_cycle < core_fall_cycle || edge_cycle <= core_rise_cycle + CORE_RESET_EDGES;
  endfunction

  function automatic void axi_tick();
    bit awready_seen;
    bit wready_seen;
    bit bvalid_seen;
    bit arready_seen;
    bit rvalid_seen;
    bit judge;
    bit quiet;
    bit ready_due;
    bit awvalid;
    bit wvalid;
    bit bready;
    bit arvalid;
    bit rready;

    awready_seen = s_axi_awready === 1'b1;
    wready_seen = s_axi_wready === 1'b1;
    bvalid_seen = s_axi_bvalid === 1'b1;
    arready_seen = s_axi_arready === 1'b1;
    rvalid_seen = s_axi_rvalid === 1'b1;

    if (axi_state == 1 && cycle >= axi_fall_cycle + 4)
      axi_state = 2;
    if (axi_state == 2 && axi_rise_cycle > axi_fall_cycle && cycle >= axi_rise_cycle + 6)
      axi_state = 0;

    // the slave holds its readies low while either reset is in force
    quiet = axi_state == 2 || (core_state == 2 && cycle >= core_fall_cycle + 4);
    ready_due = axi_state == 0 && (core_state == 0 || core_state == 3) &&
                !(core_state == 3 && cycle < core_rise_cycle + CORE_RESET_EDGES + 6) &&
                cycle > core_fall_cycle + CORE_RESET_EDGES + 2 &&
                !(core_state == 0 && cycle < core_rise_cycle + CORE_RESET_EDGES + 6);
    judge = axi_state == 0 && core_state != 1 && !(core_state == 0 && cycle < core_rise_cycle + CORE_RESET_EDGES + 2);

    if (axi_state != 1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        m.fail("a control output of the register port is unknown");
      if (bvalid_seen && $isunknown(s_axi_bresp))
        m.fail("s_axi_bresp unknown while s_axi_bvalid");
      if (rvalid_seen && $isunknown(s_axi_rresp))
        m.fail("s_axi_rresp unknown while s_axi_rvalid");
    end

    if (!axi_rst_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      if (axi_state == 2 && (awready_seen || wready_seen || arready_seen || bvalid_seen || s_axi_rvalid === 1'b1))
        m.fail("register port ready or valid high while axi_rst_n is asserted");
      return;
    end

    if (quiet && (awready_seen || wready_seen || arready_seen))
      m.fail("register port ready high while a reset is asserted");
    if (port_reset_strict && cycle >= core_fall_cycle + 3 && core_state != 0 && core_state != 3 &&
        (awready_seen || wready_seen || arready_seen))
      m.fail($sformatf("register port ready high at the axi_clk edge of cycle %0d, after rst_n was sampled low at two clk edges",
                       cycle));

    if (wop == null && write_ops.size() > 0) begin
      wop = write_ops.pop_front();
      wop.start = cycle;
      write_wait = 0;
    end
    if (rop == null && read_ops.size() > 0) begin
      rop = read_ops.pop_front();
      rop.start = cycle;
      read_wait = 0;
    end

    if (judge) begin
      if (previous_bvalid && !previous_bready && (!bvalid_seen || s_axi_bresp != previous_bresp))
        m.fail("write response withdrawn or changed before it was taken");
      if (previous_rvalid && !previous_rready && (!rvalid_seen || s_axi_rdata != previous_rdata || s_axi_rresp != previous_rresp))
        m.fail("read response withdrawn or changed before it was taken");
      if (bvalid_seen && !(wop != null && wop.address_done && wop.data_done))
        m.fail("s_axi_bvalid with no write taken");
      if (rvalid_seen && !(rop != null && rop.address_done))
        m.fail("s_axi_rvalid with no read taken");
      if (wop != null && wop.address_done && awready_seen)
        m.fail("s_axi_awready high while a write address is held");
      if (wop != null && wop.data_done && wready_seen)
        m.fail("s_axi_wready high while write data is held");
      if (rop != null && rop.address_done && arready_seen)
        m.fail("s_axi_arready high while a read is held");
      if (ready_due) begin
        if (!(wop != null && wop.address_done) && !awready_seen)
          m.fail("s_axi_awready low with no write address held");
        if (!(wop != null && wop.data_done) && !wready_seen)
          m.fail("s_axi_wready low with no write data held");
        if (!(rop != null && rop.address_done) && !arready_seen)
          m.fail("s_axi_arready low with no read held");
      end
    end

    awvalid = 0;
    wvalid = 0;
    bready = 0;
    if (wop != null) begin
      awvalid = !wop.address_done && cycle - wop.start >= 2 * wop.address_delay;
      wvalid = !wop.data_done && cycle - wop.start >= 2 * wop.data_delay;
      if (wop.address_done && wop.data_done) begin
        bready = write_wait >= wop.ready_delay;
        write_wait++;
      end
    end
    arvalid = 0;
    rready = 0;
    if (rop != null) begin
      arvalid = !rop.address_done && cycle - rop.start >= 2 * rop.address_delay;
      if (rop.address_done) begin
        rready = read_wait >= rop.ready_delay;
        read_wait++;
      end
    end

    // a transfer set up now is taken at the next axi_clk edge, two cycles on
    if (port_reset_strict && core_in_reset_at(cycle + 2) &&
        ((awvalid && awready_seen) || (wvalid && wready_seen) || (arvalid && arready_seen)))
      m.fail($sformatf("register port handshake (aw %0b, w %0b, ar %0b) at the axi_clk edge of cycle %0d, with the core in reset after the edge of cycle %0d",
                       awvalid && awready_seen, wvalid && wready_seen, arvalid && arready_seen, cycle + 2,
                       core_fall_cycle + CORE_RESET_EDGES));

    s_axi_awvalid = awvalid;
    s_axi_awaddr = awvalid ? wop.addr[15:0] : 16'($urandom);
    s_axi_wvalid = wvalid;
    s_axi_wdata = wvalid ? wop.data : $urandom;
    s_axi_wstrb = wvalid ? wop.strobe : 4'($urandom);
    s_axi_bready = bready;
    s_axi_arvalid = arvalid;
    s_axi_araddr = arvalid ? rop.addr[15:0] : 16'($urandom);
    s_axi_rready = rready;

    if (wop != null) begin
      if (bvalid_seen && wop.first_valid_cycle < 0 && wop.address_done && wop.data_done)
        wop.first_valid_cycle = cycle;
      if (awvalid && awready_seen) begin
        wop.address_done = 1;
        wop.address_cycle = cycle;
        if (m.trace)
          $display("trace %0d: write address 0x%04h data 0x%08h taken", cycle, wop.addr, wop.data);
        // taken while rst_n is taking effect: answered either way and performed or not
        if (core_state == 1 || core_state == 2)
          wop.judged = 0;
        // a write taken at least one edge before the core enters reset may still land
        if (core_state == 1 && cycle + 2 < core_fall_cycle + CORE_RESET_EDGES)
          write_may_land();
        if (wop.judged)
          m.write_begin(wop);
      end
      if (wvalid && wready_seen) begin
        wop.data_done = 1;
        wop.data_cycle = cycle;
      end
      if (bready && bvalid_seen && !awvalid && !wvalid) begin
        wop.resp = s_axi_bresp;
        wop.response_cycle = cycle + 1;
        wop.done = 1;
        if (m.trace)
          $display("trace %0d: write response %0d for 0x%04h", cycle, wop.resp, wop.addr);
        if (wop.judged) begin
          bit [1:0] expected;
          expected = m.write_response(wop);
          if (wop.resp != expected)
            m.fail($sformatf("write of 0x%08h to 0x%04h (strobes %4b) answered %0d, expected %0d",
                             wop.data, wop.addr, wop.strobe, wop.resp, expected));
          m.write_end(wop);
        end
        wop = null;
      end
    end
    if (rop != null) begin
      if (rvalid_seen && rop.first_valid_cycle < 0 && rop.address_done)
        rop.first_valid_cycle = cycle;
      if (arvalid && arready_seen) begin
        rop.address_done = 1;
        rop.address_cycle = cycle;
        if (core_state == 1 || core_state == 2)
          rop.judged = 0;
      end else if (rready && rvalid_seen) begin
        rop.rdata = s_axi_rdata;
        rop.resp = s_axi_rresp;
        rop.response_cycle = cycle + 1;
        rop.done = 1;
        if (rop.judged)
          m.read_checks.push_back(rop);
        rop = null;
      end
    end

    previous_bvalid = bvalid_seen;
    previous_bready = bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = rvalid_seen;
    previous_rready = rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  endfunction

  function automatic void tick();
    cycle++;
    m.now = cycle;
    drive_resets();
    judge_outputs();
    drive_free();
    m.step();
    m.step_reads();
    // register writes first, so that a descriptor taken in the cycle of a write's address handshake sees it as open
    if (axi_clk)
      axi_tick();
    drive_enqueue();
    drive_requests();
    if (cycle >= max_cycles) begin
      m.fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
  endfunction

  // register port helpers
  function automatic axi_op_c write_op(int addr, int unsigned data, bit [3:0] strobe);
    axi_op_c op;
    op = new();
    op.write = 1;
    op.addr = addr;
    op.data = data;
    op.strobe = strobe;
    if (axi_jitter) begin
      op.address_delay = $urandom_range(2, 0);
      op.data_delay = $urandom_range(2, 0);
      op.ready_delay = $urandom_range(2, 0);
    end
    return op;
  endfunction

  function automatic axi_op_c read_op(int addr);
    axi_op_c op;
    op = new();
    op.addr = addr;
    if (axi_jitter) begin
      op.address_delay = $urandom_range(2, 0);
      op.ready_delay = $urandom_range(2, 0);
    end
    return op;
  endfunction

  task automatic wait_op(axi_op_c op);
    int start;
    start = cycle;
    while (!op.done && !op.aborted) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        m.fail($sformatf("register port: no response to the %s of 0x%04h", op.write ? "write" : "read", op.addr));
        return;
      end
    end
  endtask

  task automatic reg_write(int addr, int unsigned data, bit [3:0] strobe = 4'hF);
    axi_op_c op;
    op = write_op(addr, data, strobe);
    write_ops.push_back(op);
    wait_op(op);
  endtask

  task automatic reg_read(int addr, output int unsigned data);
    axi_op_c op;
    op = read_op(addr);
    read_ops.push_back(op);
    wait_op(op);
    data = op.rdata;
  endtask

  task automatic read_expect(int addr, int unsigned expected, string what);
    int unsigned value;
    reg_read(addr, value);
    if (value != expected)
      m.fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_group(int g, int bitmap, int edit_base);
    reg_write(GROUP_BASE + 4 * g, {edit_base[15:0], bitmap[15:0]});
  endtask

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    while (core_state != 0 || axi_state != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        m.fail("ports did not become ready after reset");
        return;
      end
    end
  endtask

  // first reset from power-up at its minimum length, then enable
  task automatic start_up();
    int unsigned id;
    core_rise_at = 9;
    axi_rise_at = 9;
    wait_cycles(10);
    wait_ready(2000);
    reg_read(ID_ADDR, id);
    if (id[15:0] != NUM_QUEUES)
      m.fail($sformatf("ID gives %0d queues, but the model is built for %0d (NUM_QUEUES of the package)", id[15:0], NUM_QUEUES));
    reg_write(CONTROL_ADDR, 1);
  endtask

  task automatic wait_walk_idle();
    while (cycle <= m.last_lo + 12 || enq_hold_valid || enq_fifo.size() > 0 || enq_plan.size() > 0)
      @(posedge clk);
  endtask

  function automatic bit scheduler_empty();
    for (int q = 0; q < NUM_QUEUES; q++)
      if (m.scheduled[q])
        return 0;
    return 1;
  endfunction

  // stop sending and let the scheduler empty every queue it knows of
  task automatic drain(int limit);
    int start;
    bit forced;
    enq_stream = 0;
    sched_on = 1;
    sched_percent = 100;
    sched_max_outstanding = 1;
    free_hold_low = 0;
    if (free_ready_percent < 50)
      free_ready_percent = 100;
    start = cycle;
    forced = 0;
    forever begin
      @(posedge clk);
      if (!enq_hold_valid && enq_fifo.size() == 0 && enq_plan.size() == 0 && req_plan.size() == 0 &&
          m.live_handles() == 0 && m.requests.size() == 0 && scheduler_empty() && cycle > m.last_lo + 10)
        break;
      if (!forced && cycle - start > limit) begin
        for (int q = 0; q < NUM_QUEUES; q++)
          for (int i = 0; i < m.queues[q].copies.size(); i++) begin
            copy_c d;
            d = m.queues[q].copies[i];
            if (!d.seen && d.admitted_known() && !m.scheduled[q] && !m.queues[q].reported) begin
              m.fail($sformatf("drain: queue %0d still holds handle %0d but the scheduler's set has no bit for it", q, d.packet.handle));
              m.queues[q].reported = 1;
            end
          end
        m.fail($sformatf("drain did not finish in %0d cycles (%0d handles live)", limit, m.live_handles()));
        sched_oracle = 1;
        forced = 1;
      end
      if (forced && cycle - start > 3 * limit)
        break;
    end
    sched_oracle = 0;
    wait_cycles(12);
    m.close_all();
  endtask

  // exact counters once nothing moves
  task automatic check_counters();
    int admitted;
    int dropped;
    int open;
    wait_cycles(16);
    m.count_copies(admitted, dropped, open);
    $display("counters: enq %0d, admitted %0d, dropped %0d, discarded %0d, dequeued %0d, empty %0d, freed %0d",
             m.enq_log.size(), admitted, dropped, m.discard_log.size(), m.deq_log.size(), m.empty_log.size(),
             m.free_log.size());
    read_expect(ENQ_COUNT_ADDR, m.enq_log.size(), "ENQ_COUNT");
    read_expect(ADMIT_COUNT_ADDR, admitted, "ADMIT_COUNT");
    read_expect(DROP_COUNT_ADDR, dropped, "DROP_COUNT");
    read_expect(DISCARD_COUNT_ADDR, m.discard_log.size(), "DISCARD_COUNT");
    read_expect(DEQ_COUNT_ADDR, m.deq_log.size(), "DEQ_COUNT");
    read_expect(EMPTY_COUNT_ADDR, m.empty_log.size(), "EMPTY_COUNT");
    read_expect(FREE_COUNT_ADDR, m.free_log.size(), "FREE_COUNT");
    read_expect(STATUS_ADDR, (NUM_SLOTS << 16) | 1, "STATUS after drain");
    if (open > 0)
      m.fail($sformatf("%0d copies left undecided after the drain", open));
  endtask

  task automatic measure(int window, output real admitted_rate, output real dequeued_rate);
    axi_op_c admit_start;
    axi_op_c deq_start;
    axi_op_c admit_end;
    axi_op_c deq_end;
    admit_start = read_op(ADMIT_COUNT_ADDR);
    deq_start = read_op(DEQ_COUNT_ADDR);
    admit_end = read_op(ADMIT_COUNT_ADDR);
    deq_end = read_op(DEQ_COUNT_ADDR);
    admit_start.address_delay = 0;
    deq_start.address_delay = 0;
    admit_end.address_delay = 0;
    deq_end.address_delay = 0;
    read_ops.push_back(admit_start);
    wait_op(admit_start);
    read_ops.push_back(deq_start);
    wait_op(deq_start);
    wait_cycles(window);
    read_ops.push_back(admit_end);
    wait_op(admit_end);
    read_ops.push_back(deq_end);
    wait_op(deq_end);
    admitted_rate = real'(admit_end.rdata - admit_start.rdata) / real'(admit_end.address_cycle - admit_start.address_cycle);
    dequeued_rate = real'(deq_end.rdata - deq_start.rdata) / real'(deq_end.address_cycle - deq_start.address_cycle);
  endtask

  function automatic void stream_defaults();
    gen_multicast_percent = 0;
    gen_groups.delete();
    gen_queue_lo = 0;
    gen_queue_hi = NUM_QUEUES - 1;
    gen_length_lo = 64;
    gen_length_hi = 1518;
    gen_nodrop_percent = 0;
    gen_hairpin_percent = 0;
    gen_idle_percent = 0;
    gen_ingress = -1;
  endfunction

  `include "iowa_mqm_tests.svh"

  initial begin
    finished = 0;
    cycle = 0;
    seed = 1;
    test_name = "workload";
    period_ns = 7.8125;
    max_cycles = 100000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    m = new();
    m.trace = $test$plusargs("trace");
    m.a1 = $test$plusargs("a1");

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    enq_valid = 1'b0;
    enq_data = '0;
    free_ready = 1'b0;
    deq_req_valid = 1'b0;
    deq_req_queue = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_fall_at = 1;
    core_rise_at = FAR;
    axi_fall_at = 1;
    axi_rise_at = FAR;
    core_fall_cycle = -FAR;
    core_rise_cycle = -FAR;
    axi_fall_cycle = -FAR;
    axi_rise_cycle = -FAR;
    core_state = 0;
    axi_state = 0;
    core_resets = 0;
    enq_ready_seen = 0;
    deq_req_ready_seen = 0;
    deq_req_ready_before = 0;
    for (int h = 0; h < NUM_HANDLES; h++)
      handle_reserved[h] = 0;
    handle_mode = 0;
    handle_next = 0;
    handle_bank = 0;
    enq_stream = 0;
    enq_hold_valid = 0;
    enq_hold_data = '0;
    enq_taken = 0;
    stream_defaults();
    sched_on = 0;
    sched_oracle = 0;
    sched_percent = 100;
    sched_max_outstanding = 1;
    sched_pointer = 0;
    sched_parity = -1;
    req_persist = 0;
    req_persist_queue = 0;
    data_responses = 0;
    empty_responses = 0;
    free_ready_percent = 100;
    free_hold_low = 0;
    free_waiting = 0;
    free_waiting_handle = 0;
    wop = null;
    rop = null;
    axi_jitter = 1;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_bresp = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_rdata = 0;
    previous_rresp = 0;
    write_wait = 0;
    read_wait = 0;
    port_reset_strict = 0;

    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "multicast": test_multicast();
      "hazards": test_hazards();
      "handles": test_handles();
      "registers": test_registers();
      "resets": test_resets();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "depth": test_depth();
      "reset_port": test_reset_port();
      "smoke": test_smoke();
      default: m.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
