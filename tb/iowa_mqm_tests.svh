  function automatic int random_bitmap(int bits);
    bit [15:0] bitmap;
    bitmap = '0;
    while (popcount16(bitmap) < bits)
      bitmap[$urandom_range(15, 0)] = 1'b1;
    return bitmap;
  endfunction

  function automatic int next_axi_tick();
    int c;
    c = cycle + 1;
    if ((c & 1) == 0)
      c++;
    return c;
  endfunction

  task automatic wait_until(int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // a group entry rewritten under traffic is announced to the model well before the write goes out, because
  // a descriptor taken shortly before the address handshake may still look the entry up after it landed
  task automatic race_group(int g, int bitmap, int edit_base);
    int unsigned entry;
    entry = {edit_base[15:0], bitmap[15:0]};
    m.group[g].begin_write(entry, cycle);
    wait_cycles(32);
    reg_write(GROUP_BASE + 4 * g, entry);
  endtask

  // every queue window read back-to-back with the pipeline at rest
  task automatic sweep_queue_windows();
    int unsigned value;
    axi_op_c r;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      r = read_op(QUEUE_COUNT_BASE + 4 * q);
      r.address_delay = 0;
      read_ops.push_back(r);
      r = read_op(QUEUE_BYTES_BASE + 4 * q);
      r.address_delay = 0;
      read_ops.push_back(r);
    end
    wait_op(r);
  endtask

  // serve only the queues of one parity, then read every window while the others still hold copies,
  // so that a queue's counts are seen to ignore the releases of other queues
  task automatic partial_drain(int parity, int limit);
    int start;
    bit busy;
    sched_on = 1;
    sched_percent = 100;
    sched_max_outstanding = 1;
    sched_parity = parity;
    start = cycle;
    $display("partial drain of parity %0d from %0d held copies", parity, m.stored());
    do begin
      wait_cycles(8);
      busy = m.requests.size() > 0;
      for (int q = parity; q < NUM_QUEUES; q += 2)
        busy |= m.scheduled[q];
    end while (busy && cycle - start < limit);
    if (busy)
      m.fail($sformatf("queues of parity %0d not drained in %0d cycles", parity, limit));
    sched_on = 0;
    sched_parity = -1;
    wait_cycles(16);
    sweep_queue_windows();
  endtask

  task automatic wait_stored(int count, int limit);
    int start;
    start = cycle;
    while (m.stored() < count && cycle - start < limit)
      wait_cycles(16);
  endtask

  task automatic test_smoke();
    max_cycles = 8000;
    start_up();
    set_group(0, 'h0106, 'h0040);
    for (int i = 0; i < 8; i++)
      enq_fifo.push_back(descriptor(0, 3 * i, 64 + i, i, 0, 0, 0));
    enq_fifo.push_back(descriptor(1, 0, 100, 2, 0, 0, 0));
    wait_walk_idle();
    drain(1000);
    check_counters();
  endtask

  // sustained traffic for throughput and power
  task automatic test_workload();
    real enq_rate;
    real deq_rate;
    int port_start;
    int cycle_start;
    max_cycles = 30000;
    start_up();
    for (int g = 0; g < 16; g++)
      set_group(g, random_bitmap($urandom_range(3, 2)), $urandom_range(65535, 0));
    stream_defaults();
    gen_multicast_percent = 15;
    for (int g = 0; g < 16; g++)
      gen_groups.push_back(g);
    handle_mode = 0;
    enq_stream = 1;
    wait_stored(700, 3000);
    sched_on = 1;
    sched_percent = 100;
    sched_max_outstanding = 1;
    wait_cycles(300);
    port_start = data_responses;
    cycle_start = cycle;
    measure(3000, enq_rate, deq_rate);
    $display("FIGURE enqueued_per_cycle %0.4f", enq_rate);
    $display("FIGURE dequeued_per_cycle %0.4f", deq_rate);
    $display("descriptors returned per cycle at the port over the window: %0.4f",
             real'(data_responses - port_start) / real'(cycle - cycle_start));
    drain(4000);
    check_counters();
    sweep_queue_windows();
  endtask

  // replication, pruning, edit pointers and admission against all eight profiles
  task automatic test_multicast();
    int unsigned value;
    max_cycles = 40000;
    start_up();
    m.exact = 1;
    set_group(0, 'hFFFF, 'h1234);
    set_group(1, 'h0020, 'hFFFE);
    set_group(2, 'h00F0, 'h0000);
    set_group(3, 'h0000, 'h5555);
    set_group(4, 'h0200, 'h0100);
    set_group(5, 'h8001, 'hFFF0);
    for (int g = 6; g < 16; g++)
      set_group(g, $urandom_range(65535, 0), $urandom_range(65535, 0));
    set_group(16, 'h00FF, 'h0800);
    wait_cycles(20);
    m.resync();

    stream_defaults();
    gen_multicast_percent = 70;
    for (int g = 0; g < 16; g++)
      gen_groups.push_back(g);
    gen_hairpin_percent = 30;
    gen_nodrop_percent = 10;
    gen_idle_percent = 40;
    sched_on = 1;
    sched_percent = 60;
    sched_max_outstanding = 1;
    enq_stream = 1;
    wait_cycles(2500);
    enq_stream = 0;
    wait_walk_idle();
    partial_drain(0, 3000);
    partial_drain(1, 3000);
    drain(3000);
    m.resync();

    // descriptor limits on queues 8p+1, byte limits on queues 8p+2
    sched_on = 0;
    for (int p = 0; p < NUM_PROFILES; p++) begin
      reg_write(PROFILE_BASE + 8 * p, 4 + p);
      reg_write(PROFILE_BASE + 8 * p + 4, 1400 * (1 + p % 3) + 100);
      reg_write(QUEUE_PROFILE_BASE + 4 * (8 * p + 1), p);
      reg_write(QUEUE_PROFILE_BASE + 4 * (8 * p + 2), p);
    end
    wait_cycles(8);
    m.resync();
    for (int p = 0; p < NUM_PROFILES; p++) begin
      for (int i = 0; i < 10; i++)
        enq_fifo.push_back(descriptor(0, 8 * p + 1, 64, 1, 15, 0, i == 9));
      for (int i = 0; i < 6; i++)
        enq_fifo.push_back(descriptor(0, 8 * p + 2, 1400, 2, 15, 0, i == 5));
    end
    for (int i = 0; i < 4; i++)
      enq_fifo.push_back(descriptor(1, 16, 200, 1 + (i & 1), 15, 0, i == 3));
    for (int i = 0; i < 40; i++)
      enq_fifo.push_back(descriptor(0, $urandom_range(NUM_QUEUES - 1, 64), $urandom_range(9000, 64), 0, 0, 0, 0));
    wait_walk_idle();
    sweep_queue_windows();
    reg_read(DROP_COUNT_ADDR, value);
    reg_read(ADMIT_COUNT_ADDR, value);

    // a copy judged at the limit while a dequeue of its queue is in flight may go either way
    for (int p = 0; p < 4; p++) begin
      int e;
      e = cycle + 10;
      enq_plan[e] = descriptor(0, 8 * p + 1, 64, 1, 15, 0, 0);
      req_plan[e + 5 + p] = 8 * p + 1;
      wait_until(e + 20);
    end
    wait_walk_idle();
    drain(3000);
    for (int p = 0; p < NUM_PROFILES; p++) begin
      reg_write(PROFILE_BASE + 8 * p, DESC_LIMIT_RESET);
      reg_write(PROFILE_BASE + 8 * p + 4, BYTE_LIMIT_RESET);
      reg_write(QUEUE_PROFILE_BASE + 4 * (8 * p + 1), 0);
      reg_write(QUEUE_PROFILE_BASE + 4 * (8 * p + 2), 0);
    end
    check_counters();
  endtask

  // one queue, one copy written in T = E+7 and one request whose queue-file read is in T+offset
  task automatic hazard_case(int q, int depth, int offset, int variant);
    int e;
    int r;
    for (int i = 0; i < depth; i++)
      enq_fifo.push_back(descriptor(0, q, 64 + i, i, 0, 0, 0));
    wait_walk_idle();
    e = cycle + 4;
    enq_plan[e] = descriptor(0, q, 100, 7, 0, 0, 0);
    r = e + 6 + offset;
    req_plan[r] = q;
    if (variant == 1)
      req_plan[r + 1] = q;
    if (variant == 2)
      req_plan[r + 2] = q;
    for (int i = 0; i <= depth + 1; i++)
      req_plan[r + 8 + 2 * i] = q;
    wait_until(r + 8 + 2 * (depth + 2) + 12);
  endtask

  // copies of one packet leave at a fixed spacing
  task automatic departure_case(int spacing, int copies);
    int e;
    int r;
    e = cycle + 4;
    enq_plan[e] = descriptor(1, 20 + copies, 300, 3, 15, 0, 0);
    r = e + 7 + copies + 4;
    for (int p = 0; p < copies; p++)
      req_plan[r + p * spacing] = 8 * p + 3;
    wait_until(r + copies * spacing + 20);
  endtask

  // two packets of one copy-count bank leave interleaved
  task automatic bank_pair_case(int spacing);
    int e;
    int r;
    int saved_mode;
    saved_mode = handle_mode;
    handle_mode = 2;
    handle_bank = $urandom_range(3, 0);
    e = cycle + 4;
    enq_plan[e] = descriptor(1, 23, 300, 4, 15, 0, 0);
    enq_plan[e + 3] = descriptor(1, 23, 300, 4, 15, 0, 0);
    handle_mode = saved_mode;
    r = e + 16;
    for (int i = 0; i < 3; i++) begin
      req_plan[r + 2 * i * spacing] = 8 * i + 4;
      req_plan[r + (2 * i + 1) * spacing] = 8 * i + 4;
    end
    wait_until(r + 6 * spacing + 20);
  endtask

  // departures of the first copies while the walk is still issuing the rest
  task automatic open_packet_case(int lag, int spacing);
    int e;
    e = cycle + 4;
    enq_plan[e] = descriptor(1, 24, 500, 5, 15, 1, 0);
    for (int p = 0; p < 16; p++)
      req_plan[e + 8 + p * spacing + lag] = 8 * p + 5;
    wait_until(e + 8 + 16 * spacing + lag + 20);
  endtask

  // Q holds one, requests in c and c+2, a copy written in c+4: neither response may clear Q
  task automatic strand_case(int q);
    int c;
    enq_fifo.push_back(descriptor(0, q, 64, 0, 0, 0, 0));
    wait_walk_idle();
    c = cycle + 12;
    req_plan[c] = q;
    req_plan[c + 2] = q;
    enq_plan[c - 3] = descriptor(0, q, 80, 0, 0, 0, 0);
    wait_until(c + 24);
    if (!m.scheduled[q])
      m.fail($sformatf("strand case: queue %0d left the scheduler's set while it held a copy", q));
    sched_on = 1;
    wait_cycles(30);
    sched_on = 0;
  endtask

  // empty_after_event: q empty, copy A written in T, requests in T+2 and T+4, copy B written in T+6
  task automatic empty_after_event(int q);
    int e;
    wait_walk_idle();
    e = cycle + 4;
    enq_plan[e] = descriptor(0, q, 64, 0, 0, 0, 0);
    enq_plan[e + 6] = descriptor(0, q, 80, 0, 0, 0, 0);
    req_plan[e + 9] = q;
    req_plan[e + 11] = q;
    wait_until(e + 24);
    if (!m.scheduled[q])
      m.fail($sformatf("empty_after_event: queue %0d left the scheduler's set while it held a copy", q));
    req_plan[cycle + 2] = q;
    wait_until(cycle + 12);
  endtask

  // same_queue_back_to_back: q holds three copies and is named in two consecutive cycles
  task automatic same_queue_back_to_back(int q);
    int c;
    for (int i = 0; i < 3; i++)
      enq_fifo.push_back(descriptor(0, q, 64 + i, i, 0, 0, 0));
    wait_walk_idle();
    c = cycle + 4;
    req_plan[c] = q;
    req_plan[c + 1] = q;
    for (int i = 0; i < 3; i++)
      req_plan[c + 3 + 2 * i] = q;
    wait_until(c + 20);
  endtask

  // three packets of two copies each in flight at once; their queues are named in turn, each every
  // second cycle, so every head comes from a link return and copies of one packet leave back to back
  task automatic three_handle_case(int offset, int class_number);
    int e;
    int s;
    int q;
    int r;
    q = 8 * 2 + class_number;
    r = 8 * 9 + class_number;
    wait_walk_idle();
    e = cycle + 4;
    for (int i = 0; i < 3; i++)
      enq_plan[e + 2 * i] = descriptor(1, 27, 200 + i, class_number, 15, 0, 0);
    s = e + 7 + offset;
    for (int i = 0; i < 12; i++)
      req_plan[s + i] = (i % 2 == 0) ? q : r;
    wait_until(s + 32);
  endtask

  task automatic test_hazards();
    int q;
    max_cycles = 60000;
    start_up();
    m.exact = 1;
    set_group(22, 'h0003, 'h0000);
    set_group(23, 'h0007, 'h0100);
    set_group(24, 'hFFFF, 'h0200);
    set_group(25, 'h001F, 'h0300);
    set_group(26, 'h003F, 'h0400);
    set_group(27, (1 << 2) | (1 << 9), 'h0500);
    wait_cycles(20);
    m.resync();
    q = 0;
    for (int variant = 0; variant < 3; variant++)
      for (int depth = 0; depth <= 3; depth++)
        for (int offset = -3; offset <= 3; offset++) begin
          hazard_case(q, depth, offset, variant);
          q++;
        end

    // an enqueue and a pop of each queue in one cycle, which leave its count as it was
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      hazard_case(queue, 1, 0, 0);

    for (int spacing = 1; spacing <= 6; spacing++) begin
      departure_case(spacing, 2);
      departure_case(spacing, 3);
      departure_case(spacing, 6);
      bank_pair_case(spacing);
    end
    open_packet_case(0, 1);
    open_packet_case(1, 1);
    open_packet_case(0, 2);
    strand_case(NUM_QUEUES - 10);
    strand_case(NUM_QUEUES - 9);
    empty_after_event(NUM_QUEUES - 8);
    same_queue_back_to_back(NUM_QUEUES - 7);
    for (int offset = -3; offset <= 3; offset++)
      three_handle_case(offset, offset + 3);

    // random soak of a few queues with a scheduler that may run ahead
    stream_defaults();
    gen_queue_lo = NUM_QUEUES - 40;
    gen_queue_hi = NUM_QUEUES - 37;
    gen_idle_percent = 50;
    sched_on = 1;
    sched_percent = 50;
    sched_max_outstanding = 3;
    enq_stream = 1;
    wait_cycles(3000);
    enq_stream = 0;
    drain(2000);
    check_counters();
  endtask

  // free_credit_same_cycle: with free_ready low, bad-queue descriptors leave the free FIFO room for
  // exactly two, then a descriptor and a request for q, which holds one copy, are taken in one cycle;
  // a descriptor for a bad queue instead fills the FIFO
  task automatic free_credit_same_cycle(bit fill);
    int q;
    int c;
    int returned_before;
    int returned;
    q = NUM_QUEUES - 20 + fill;
    free_hold_low = 0;
    enq_fifo.push_back(descriptor(0, q, 64, 0, 0, 0, 0));
    wait_walk_idle();
    wait_cycles(8);
    free_hold_low = 1;
    for (int i = 0; i < 14; i++)
      enq_fifo.push_back(descriptor(0, NUM_QUEUES + i, 64, 0, 0, 0, 0));
    wait_walk_idle();
    wait_cycles(10);
    c = cycle + 4;
    enq_plan[c] = descriptor(0, fill ? NUM_QUEUES + 20 : q, 80, 0, 0, 0, 0);
    req_plan[c] = q;
    wait_until(c + 200);
    returned_before = m.free_log.size();
    free_hold_low = 0;
    wait_cycles(40);
    returned = m.free_log.size() - returned_before;
    $display("free_credit_same_cycle: %0d handles returned after free_ready rose", returned);
    if (returned != 15 + fill)
      m.fail($sformatf("free_credit_same_cycle: %0d handles returned after free_ready rose, expected %0d",
                       returned, 15 + fill));
    if (!fill)
      req_plan[cycle + 2] = q;
    wait_cycles(20);
  endtask

  // exact write cycles while free_ready is low half the time, so that the free-FIFO credit keeps closing the ports
  task automatic test_backpressure();
    max_cycles = 30000;
    start_up();
    m.exact = 1;
    m.resync();
    free_credit_same_cycle(0);
    free_credit_same_cycle(1);

    stream_defaults();
    gen_queue_lo = NUM_QUEUES - 40;
    gen_queue_hi = NUM_QUEUES - 37;
    gen_idle_percent = 50;
    sched_on = 1;
    sched_percent = 50;
    sched_max_outstanding = 3;
    free_ready_percent = 50;
    enq_stream = 1;
    wait_cycles(3000);
    enq_stream = 0;
    drain(2000);
    check_counters();
  endtask

  // s5_hold_queue_moves: exactly three slots free and no requests; packets X and Y each copy to q and
  // r, so Y's copy for r waits in AD until the request for r in the cycle after X's copy frees a slot
  task automatic s5_hold_queue_moves();
    int e;
    int q;
    int r;
    q = 8 * 13 + 7;
    r = 8 * 14 + 7;
    sched_on = 0;
    for (int i = 0; i < 127; i++)
      enq_fifo.push_back(descriptor(1, 8, 100, $urandom_range(6, 0), 0, 1, 0));
    for (int i = 0; i < 13; i++)
      enq_fifo.push_back(descriptor(0, NUM_QUEUES - 2, 64 + i, 0, 0, 0, 0));
    wait_walk_idle();
    wait_cycles(100);
    read_expect(STATUS_ADDR, (3 << 16) | 1, "STATUS with three slots free");
    e = cycle + 4;
    enq_plan[e] = descriptor(1, 13, 300, 7, 0, 0, 0);
    enq_plan[e + 2] = descriptor(1, 13, 400, 7, 0, 0, 0);
    req_plan[e + 9] = r;
    for (int i = 0; i < 8; i++)
      req_plan[e + 10 + i] = (i % 2 == 0) ? q : r;
    wait_until(e + 8);
    read_ops.push_back(read_op(QUEUE_COUNT_BASE + 4 * r));
    wait_until(e + 60);
    read_expect(QUEUE_COUNT_BASE + 4 * q, 0, "QUEUE_COUNT of q after s5_hold_queue_moves");
    read_expect(QUEUE_COUNT_BASE + 4 * r, 0, "QUEUE_COUNT of r after s5_hold_queue_moves");
    drain(8000);
  endtask

  task automatic test_handles();
    real rate;
    real unused;
    int unsigned admitted_before;
    int unsigned value;
    max_cycles = 90000;
    start_up();
    for (int g = 0; g < 8; g++)
      set_group(g, random_bitmap($urandom_range(3, 2)), $urandom_range(65535, 0));
    set_group(8, 'hFFFF, 'h0000);
    for (int i = 0; i < 4; i++)
      set_group(9 + i, (1 << i) | (1 << (i + 5)), $urandom_range(65535, 0));
    set_group(13, (1 << 13) | (1 << 14), 'h7000);
    stream_defaults();
    gen_multicast_percent = 50;
    for (int g = 0; g < 8; g++)
      gen_groups.push_back(g);
    sched_on = 1;
    sched_max_outstanding = 1;

    handle_mode = 1;
    handle_next = 0;
    enq_stream = 1;
    wait_cycles(400);
    measure(1500, rate, unused);
    $display("FIGURE inorder_copies_per_cycle %0.4f", rate);
    drain(4000);

    handle_mode = 2;
    handle_bank = 1;
    enq_stream = 1;
    wait_cycles(400);
    measure(1500, rate, unused);
    $display("FIGURE one_bank_copies_per_cycle %0.4f", rate);
    drain(4000);

    // two copies per packet with every handle in bank 3: departures and closes ask that bank for
    // 1.5 writes a cycle, so its write queue fills and closes must wait
    stream_defaults();
    gen_multicast_percent = 100;
    gen_groups = '{9, 10, 11, 12};
    gen_ingress = 15;
    handle_mode = 2;
    handle_bank = 3;
    enq_stream = 1;
    wait_cycles(400);
    measure(1500, rate, unused);
    $display("FIGURE one_bank_two_copy_per_cycle %0.4f", rate);
    if (rate < 0.65)
      m.fail($sformatf("two-copy packets in one bank flow at %0.4f copies a cycle, below 2/3", rate));
    drain(4000);

    // with seven unicast packets for every three of two copies the bank sees about 0.7 writes for each
    // copy, since a single copy writes no count, so the walk must keep its full rate
    gen_multicast_percent = 30;
    handle_bank = $urandom_range(3, 0);
    enq_stream = 1;
    wait_cycles(400);
    measure(1500, rate, unused);
    $display("FIGURE one_bank_mixed_per_cycle %0.4f", rate);
    if (rate < 0.98)
      m.fail($sformatf("mixed packets in one bank flow at %0.4f copies a cycle, below the full rate", rate));
    drain(4000);

    // 128 packets of 16 copies take all 2,048 slots; three more copies for an empty queue must wait, dropping nothing
    handle_mode = 0;
    sched_on = 0;
    reg_read(ADMIT_COUNT_ADDR, admitted_before);
    for (int i = 0; i < 128; i++)
      enq_fifo.push_back(descriptor(1, 8, 100, $urandom_range(7, 0), 0, 1, 0));
    for (int i = 0; i < 3; i++)
      enq_fifo.push_back(descriptor(0, NUM_QUEUES - 1, 64 + i, 0, 0, 0, 0));
    while (enq_fifo.size() > 0 || enq_hold_valid)
      @(posedge clk);
    wait_cycles(400);
    read_expect(STATUS_ADDR, 1, "STATUS with every slot taken");
    reg_read(ADMIT_COUNT_ADDR, value);
    if (value - admitted_before != NUM_SLOTS)
      m.fail($sformatf("%0d copies admitted with every slot taken, expected %0d", value - admitted_before, NUM_SLOTS));

    // free one slot at a time while the held copies of the last queue wait
    for (int i = 0; i < 4; i++) begin
      int q;
      q = -1;
      for (int k = 0; k < 128 && q < 0; k++)
        if (m.scheduled[k])
          q = k;
      if (q >= 0)
        req_plan[cycle + 3] = q;
      wait_cycles(40);
    end
    drain(8000);

    s5_hold_queue_moves();

    // every free slot now sits on the free lists
    //
    // three faults cannot be seen at the ports, so no run looks for them. list_busy without its reset
    // is cleared at the first clock edge of any legal rst_n, because the clock runs through the reset
    // and the cleared list counts allow no pop. A link bank that also reads for the pops of the other
    // banks changes only its own read data, which is taken two cycles after a read of that bank alone,
    // and a link read in the same cycle keeps the address. An input register that loads enq_data in
    // every cycle differs only while input_valid is low, when nothing takes input_data.
    stream_defaults();
    enq_stream = 1;
    sched_on = 1;
    wait_cycles(100);
    measure(1000, rate, unused);
    $display("FIGURE refill_enqueued_per_cycle %0.4f", rate);

    // a long stretch at full rate carries the counters past bit 14 before they are read exactly
    wait_cycles(13000);
    drain(4000);

    // free_ready held low under multicast overload
    stream_defaults();
    gen_multicast_percent = 60;
    for (int g = 0; g <= 8; g++)
      gen_groups.push_back(g);
    free_hold_low = 1;
    sched_on = 1;
    enq_stream = 1;
    wait_cycles(5000);
    free_hold_low = 0;
    wait_cycles(500);
    drain(8000);
    check_counters();
    if (m.deq_log.size() < 1 << 14 || m.enq_log.size() < 1 << 14 || m.free_log.size() < 1 << 14)
      m.fail("bench fault: ENQ_COUNT, DEQ_COUNT or FREE_COUNT was read before it passed bit 14");
  endtask

  // every queue holds more than 128 copies once and one queue holds all 2,048, so each count bit of
  // every queue's low byte and every bit of one whole count is crossed while requests are served
  task automatic depth_batch(int first, int last, int copies);
    int held[$];
    int q;
    sched_on = 0;
    for (q = first; q <= last; q++)
      held.push_back(0);
    for (int i = 0; i < copies * (last - first + 1); i++) begin
      do
        q = $urandom_range(last, first);
      while (held[q - first] >= copies);
      held[q - first]++;
      enq_fifo.push_back(descriptor(0, q, $urandom_range(1518, 64), $urandom_range(7, 0), 0, 0, 0));
    end
    wait_walk_idle();
    wait_cycles(16);
    for (q = first; q <= last; q++) begin
      read_expect(QUEUE_COUNT_BASE + 4 * q, copies, $sformatf("QUEUE_COUNT of queue %0d when full", q));
      read_ops.push_back(read_op(QUEUE_BYTES_BASE + 4 * q));
    end
    // one queue alone is named every second cycle, as often as the interface allows
    if (first == last) begin
      int c;
      c = cycle + 4;
      for (int i = 0; i < copies; i++)
        req_plan[c + 2 * i] = first;
      wait_until(c + 2 * copies + 8);
    end
    drain(2 * copies * (last - first + 1) + 2000);
  endtask

  // refill_link_read: the batch that took every slot ended on never-used slots, so from the fourth
  // copy on the free lists give back slot 2047 and those below it, one a cycle, and the popped-slot
  // buffer holds one. Copy six gets slot 2045 in bank 1. The link read of the request for its queue
  // meets the pop for the copy that is in AD a cycle later: at offset 17 a pop of bank 1, which waits
  // and holds the walk for a cycle, and at offset 19 a pop of bank 3, which must not wait.
  task automatic refill_link_read(int offset, int holds);
    int e;
    sched_on = 0;
    e = cycle + 1;
    m.refill(3, NUM_SLOTS - 1);
    for (int i = 0; i < 4; i++)
      enq_fifo.push_back(descriptor(0, 70 + i, 64, 0, 0, 0, 0));
    for (int i = 0; i < 2; i++)
      enq_fifo.push_back(descriptor(0, 5, 64, 0, 0, 0, 0));
    for (int i = 0; i < 60; i++)
      enq_fifo.push_back(descriptor(0, 10 + i % 50, 64, 0, 0, 0, 0));
    req_plan[e + offset] = 5;
    wait_walk_idle();
    drain(2000);
    if (m.refill_meets != 1 || m.refill_holds != holds)
      m.fail($sformatf("bench fault: refill_link_read at offset %0d met %0d refill pops and held the walk %0d times",
                       offset, m.refill_meets, m.refill_holds));
  endtask

  task automatic test_depth();
    max_cycles = 90000;
    start_up();
    m.exact = 1;
    m.resync();
    stream_defaults();
    for (int first = 0; first < NUM_QUEUES; first += 15)
      depth_batch(first, (first + 14 < NUM_QUEUES) ? first + 14 : NUM_QUEUES - 1, 129);
    depth_batch(NUM_QUEUES / 2, NUM_QUEUES / 2, NUM_SLOTS);
    refill_link_read(17, 1);
    check_counters();

    // only a reset gives the allocator never-used slots again, for a second refill
    core_pulse(cycle + 3);
    wait_cycles(8);
    wait_ready(3000);
    reg_write(CONTROL_ADDR, 1);
    depth_batch(NUM_QUEUES / 2, NUM_QUEUES / 2, NUM_SLOTS);
    refill_link_read(19, 0);
    check_counters();
  endtask

  task automatic test_registers();
    int unsigned value;
    int unsigned expected;
    int addresses[$];
    max_cycles = 150000;
    core_rise_at = 9;
    axi_rise_at = 9;
    wait_cycles(10);
    wait_ready(2000);

    // reset values
    read_expect(ID_ADDR, ID_VALUE, "ID");
    read_expect(CONTROL_ADDR, 0, "CONTROL after reset");
    read_expect(STATUS_ADDR, (NUM_SLOTS << 16) | 1, "STATUS after reset");
    read_expect(ERROR_ADDR, 0, "ERROR after reset");
    for (int a = ENQ_COUNT_ADDR; a <= FREE_COUNT_ADDR; a += 4)
      read_expect(a, 0, "counter after reset");
    for (int p = 0; p < NUM_PROFILES; p++) begin
      read_expect(PROFILE_BASE + 8 * p, DESC_LIMIT_RESET, "DESC_LIMIT after reset");
      read_expect(PROFILE_BASE + 8 * p + 4, BYTE_LIMIT_RESET, "BYTE_LIMIT after reset");
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      read_expect(QUEUE_PROFILE_BASE + 4 * q, 0, "QUEUE_PROFILE after reset");
    for (int i = 0; i < 16; i++) begin
      int q;
      q = $urandom_range(NUM_QUEUES - 1, 0);
      read_expect(QUEUE_COUNT_BASE + 4 * q, 0, "QUEUE_COUNT after reset");
      read_expect(QUEUE_BYTES_BASE + 4 * q, 0, "QUEUE_BYTES after reset");
    end

    // unnamed bits read zero and ignore writes
    reg_write(CONTROL_ADDR, 'hFFFFFFFF);
    read_expect(CONTROL_ADDR, 1, "CONTROL");
    for (int p = 0; p < NUM_PROFILES; p++) begin
      reg_write(PROFILE_BASE + 8 * p, $urandom);
      reg_write(PROFILE_BASE + 8 * p + 4, $urandom);
      reg_read(PROFILE_BASE + 8 * p, value);
      reg_read(PROFILE_BASE + 8 * p + 4, value);
    end
    reg_write(PROFILE_BASE + 4, 'hFFFFFFFF);
    read_expect(PROFILE_BASE + 4, 'h1FFFFFF, "BYTE_LIMIT with every bit written");
    reg_write(PROFILE_BASE, 'hFFFFFFFF);
    read_expect(PROFILE_BASE, 'hFFF, "DESC_LIMIT with every bit written");

    // windows: each write overlapped with the read of the entry before
    begin
      axi_op_c w;
      axi_op_c r;
      w = null;
      r = null;
      axi_jitter = 0;
      for (int q = 0; q <= NUM_QUEUES; q++) begin
        // a nonzero profile, because 0 also reads back from a queue whose profile takes no write
        if (q < NUM_QUEUES) begin
          w = write_op(QUEUE_PROFILE_BASE + 4 * q, $urandom | (1 << $urandom_range(2, 0)), 4'hF);
          write_ops.push_back(w);
        end
        if (q > 0) begin
          r = read_op(QUEUE_PROFILE_BASE + 4 * (q - 1));
          read_ops.push_back(r);
          wait_op(r);
        end
        if (q < NUM_QUEUES)
          wait_op(w);
      end
      for (int g = 0; g <= NUM_GROUPS; g++) begin
        if (g < NUM_GROUPS) begin
          w = write_op(GROUP_BASE + 4 * g, $urandom, 4'hF);
          write_ops.push_back(w);
        end
        if (g > 0) begin
          r = read_op(GROUP_BASE + 4 * (g - 1));
          read_ops.push_back(r);
          wait_op(r);
        end
        if (g < NUM_GROUPS)
          wait_op(w);
      end
      axi_jitter = 1;
    end

    // the two low address bits are ignored
    read_expect(ID_ADDR + 1, ID_VALUE, "ID at byte offset 1");
    read_expect(ID_ADDR + 3, ID_VALUE, "ID at byte offset 3");
    reg_write(PROFILE_BASE + 8 * 2 + 3, 'h123);
    read_expect(PROFILE_BASE + 8 * 2, 'h123, "DESC_LIMIT written at byte offset 3");

    // read-only registers take writes with OKAY and keep their value
    addresses = '{ID_ADDR, STATUS_ADDR, ENQ_COUNT_ADDR, ADMIT_COUNT_ADDR, DROP_COUNT_ADDR, DISCARD_COUNT_ADDR,
                  DEQ_COUNT_ADDR, EMPTY_COUNT_ADDR, FREE_COUNT_ADDR, QUEUE_COUNT_BASE,
                  QUEUE_COUNT_BASE + 4 * (NUM_QUEUES - 1),
                  QUEUE_BYTES_BASE + 4 * 17, QUEUE_BYTES_BASE + 4 * (NUM_QUEUES - 1)};
    foreach (addresses[i]) begin
      reg_write(addresses[i], 'hFFFFFFFF);
      reg_read(addresses[i], value);
    end

    // SLVERR: unmapped addresses, queue windows past NUM_QUEUES, partial strobes
    addresses = '{'h002C, 'h0030, 'h00FC, 'h0140, 'h0200, 'h0FFC, QUEUE_PROFILE_BASE + 4 * NUM_QUEUES,
                  QUEUE_PROFILE_BASE + 4 * 1023, QUEUE_COUNT_BASE + 4 * NUM_QUEUES, QUEUE_COUNT_BASE + 4 * 600,
                  QUEUE_BYTES_BASE + 4 * NUM_QUEUES, QUEUE_BYTES_BASE + 4 * 1023, GROUP_BASE + 4 * NUM_GROUPS,
                  'h6000, 'h8000, 'hFFFC};
    foreach (addresses[i]) begin
      reg_write(addresses[i], $urandom);
      reg_read(addresses[i], value);
    end
    addresses = '{CONTROL_ADDR, PROFILE_BASE + 8 * 3, PROFILE_BASE + 8 * 3 + 4, QUEUE_PROFILE_BASE + 4 * 7,
                  GROUP_BASE + 4 * 5, ERROR_ADDR};
    foreach (addresses[i]) begin
      reg_write(addresses[i], $urandom, 4'b0000);
      reg_write(addresses[i], $urandom, 4'b0111);
      reg_write(addresses[i], $urandom, 4'b1000);
      reg_write(addresses[i], $urandom, 4'b1110);
      reg_read(addresses[i], value);
    end

    // a write and a read held together, same address or not
    for (int i = 0; i < 60; i++) begin
      axi_op_c w;
      axi_op_c r;
      int a;
      int b;
      case ($urandom_range(3, 0))
        0: a = PROFILE_BASE + 4 * $urandom_range(15, 0);
        1: a = QUEUE_PROFILE_BASE + 4 * $urandom_range(NUM_QUEUES - 1, 0);
        2: a = GROUP_BASE + 4 * $urandom_range(NUM_GROUPS - 1, 0);
        default: a = CONTROL_ADDR;
      endcase
      b = ($urandom_range(1, 0) == 0) ? a : PROFILE_BASE + 4 * $urandom_range(15, 0);
      w = write_op(a, (a == CONTROL_ADDR) ? 1 : $urandom, 4'hF);
      r = read_op(b);
      write_ops.push_back(w);
      read_ops.push_back(r);
      wait_op(w);
      wait_op(r);
    end
    reg_write(CONTROL_ADDR, 1);
    for (int p = 0; p < NUM_PROFILES; p++) begin
      reg_write(PROFILE_BASE + 8 * p, DESC_LIMIT_RESET);
      reg_write(PROFILE_BASE + 8 * p + 4, BYTE_LIMIT_RESET);
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      reg_write(QUEUE_PROFILE_BASE + 4 * q, 0);

    // group-table writes racing lookups: one copy per packet, old or new entry, never a mix
    set_group(100, 1 << 2, 'h1000);
    set_group(101, 1 << 3, 'h2000);
    set_group(102, 'hFFFF, 'hFFFF);
    for (int g = 0; g < 4; g++)
      set_group(g, random_bitmap(2) | (1 << 13), $urandom_range(65535, 0));
    wait_cycles(20);
    stream_defaults();
    gen_multicast_percent = 70;
    gen_groups = '{100, 101, 100, 101, 0, 1, 2, 3};
    gen_ingress = 15;
    gen_idle_percent = 20;
    sched_on = 1;
    free_ready_percent = 70;
    enq_stream = 1;
    for (int i = 0; i < 24; i++) begin
      int q;
      case (i % 4)
        0: race_group(100, 1 << 6, 'h3000 + i);
        1: race_group(101, 1 << 3, 'h4000 + i);
        2: race_group(100, 1 << 13, 'h1000 + i);
        default: race_group(101, 1 << 3, 'h2000 + i);
      endcase
      wait_cycles($urandom_range(20, 0));
      reg_read(GROUP_BASE + 4 * $urandom_range(3, 0), value);
      reg_read(GROUP_BASE + 4 * 102, value);
      q = 8 * (($urandom_range(1, 0) == 0) ? 2 : 6) + $urandom_range(7, 0);
      reg_read(QUEUE_COUNT_BASE + 4 * q, value);
      reg_read(QUEUE_BYTES_BASE + 4 * q, value);
      reg_read(ENQ_COUNT_ADDR + 4 * $urandom_range(6, 0), value);
      reg_read(STATUS_ADDR, value);
    end
    enq_stream = 0;
    drain(4000);
    check_counters();
  endtask

  // reset pulses at their minimum length; the tick moves the pins
  task automatic core_pulse(int fall);
    core_fall_at = fall;
    core_rise_at = fall + 8;
  endtask

  task automatic axi_pulse(int fall);
    axi_fall_at = fall;
    axi_rise_at = fall + 8;
  endtask

  // after rst_n: CONTROL, a request and a descriptor are all offered while the ports are still not ready
  task automatic recover(bit core, int queue);
    if (core) begin
      while (core_state != 2 && cycle < core_fall_at + 20)
        @(posedge clk);
      req_persist = 1;
      req_persist_queue = queue;
      write_ops.push_back(write_op(CONTROL_ADDR, 1, 4'hF));
    end
    wait_ready(3000);
    wait_cycles(20);
  endtask

  int sweep_outcomes[3][4];

  task automatic sweep_case(bit register_target, int kind, int offset);
    int addr;
    int unsigned old_value;
    int unsigned new_value;
    int unsigned value;
    int s;
    int fall;
    axi_op_c w;
    axi_op_c r;
    axi_op_c readback;
    shadow_c target;
    bit core;
    bit port;

    core = kind != 1;
    port = kind != 0;
    addr = register_target ? PROFILE_BASE + 8 * 5 : GROUP_BASE + 4 * 30;
    target = m.shadow_of(addr);
    reg_read(addr, old_value);
    target.settle(old_value);
    new_value = register_target ? ((old_value + 1 + $urandom_range(1000, 0)) & 'hFFF) : $urandom;

    s = next_axi_tick() + 4;
    fall = s + offset;
    if (port && ((fall & 1) == 0))
      fall++;
    w = write_op(addr, new_value, 4'hF);
    r = read_op(addr);
    w.address_delay = 0;
    w.data_delay = 0;
    w.ready_delay = 0;
    r.address_delay = 0;
    r.ready_delay = 0;
    w.judged = 0;
    r.judged = 0;
    if (core)
      core_pulse(fall);
    if (port)
      axi_pulse(fall);
    wait_until(s - 1);
    write_ops.push_back(w);
    read_ops.push_back(r);
    wait_until(fall + 2);

    // after axi_rst_n the read-back is offered while the port is still not ready
    readback = read_op(addr);
    readback.judged = 0;
    readback.address_delay = 0;
    if (port)
      read_ops.push_back(readback);
    recover(core, $urandom_range(NUM_QUEUES - 1, 0));
    wait_op(w);
    wait_op(r);

    if (w.aborted)
      sweep_outcomes[kind][3]++;
    else
      sweep_outcomes[kind][w.resp]++;

    // the slave answers SLVERR to what it had taken when the core went into reset
    if (kind == 0) begin
      if (w.aborted || r.aborted)
        m.fail("rst_n alone dropped a register transfer");
      if (w.address_cycle < fall + CORE_RESET_EDGES - 2 && w.data_cycle < fall + CORE_RESET_EDGES - 2 &&
          w.first_valid_cycle >= fall + CORE_RESET_EDGES + 2 && w.resp != SLVERR)
        m.fail($sformatf("write taken before rst_n (offset %0d) answered %0d after the reset, expected SLVERR", offset, w.resp));
      if (r.address_cycle < fall + CORE_RESET_EDGES - 2 && r.first_valid_cycle >= fall + CORE_RESET_EDGES + 2 &&
          r.resp != SLVERR)
        m.fail($sformatf("read taken before rst_n (offset %0d) answered %0d after the reset, expected SLVERR", offset, r.resp));
      if (w.address_cycle > core_rise_cycle + CORE_RESET_EDGES && w.resp != OKAY)
        m.fail($sformatf("write taken after rst_n ended answered %0d", w.resp));
    end
    if (r.done && r.resp == OKAY && r.rdata != old_value && r.rdata != new_value &&
        !(register_target && core && r.rdata == DESC_LIMIT_RESET))
      m.fail($sformatf("read racing a reset (kind %0d, offset %0d) returned 0x%08h, neither 0x%08h nor 0x%08h",
                       kind, offset, r.rdata, old_value, new_value));

    if (!port)
      read_ops.push_back(readback);
    wait_op(readback);
    value = readback.rdata;
    if (readback.resp != OKAY)
      m.fail($sformatf("read back after reset answered %0d", readback.resp));
    if (register_target && core) begin
      bit late;
      late = w.address_cycle > core_rise_cycle + CORE_RESET_EDGES && !w.aborted;
      if (late && value != new_value)
        m.fail($sformatf("register written after rst_n (kind %0d, offset %0d) reads 0x%08h, expected 0x%08h",
                         kind, offset, value, new_value));
      if (!late && value != DESC_LIMIT_RESET &&
          !(kind == 0 && w.data_cycle >= fall + CORE_RESET_EDGES - 2 && value == new_value))
        m.fail($sformatf("register after rst_n (kind %0d, offset %0d) reads 0x%08h, expected the reset value (write of 0x%08h taken in cycle %0d, answered %0d%s, reset fell in %0d)",
                         kind, offset, value, new_value, w.address_cycle, w.resp, w.aborted ? ", dropped" : "", fall));
    end else begin
      if (value != old_value && value != new_value)
        m.fail($sformatf("entry after reset (kind %0d, offset %0d) reads 0x%08h, neither old 0x%08h nor new 0x%08h",
                         kind, offset, value, old_value, new_value));
      if (w.done && w.resp == OKAY && value != new_value)
        m.fail($sformatf("write answered OKAY (kind %0d, offset %0d) but the entry reads the old value", kind, offset));
    end
    target.settle(value);
  endtask

  task automatic test_resets();
    int span;
    int start;
    int unsigned value;
    axi_op_c w;
    axi_op_c r;
    max_cycles = 250000;
    start_up();
    for (int g = 0; g < 8; g++)
      set_group(g, random_bitmap($urandom_range(3, 1)), $urandom_range(65535, 0));
    set_group(30, 'h0F0F, 'h1111);
    stream_defaults();
    gen_multicast_percent = 20;
    for (int g = 0; g < 8; g++)
      gen_groups.push_back(g);
    sched_on = 1;
    free_ready_percent = 70;
    enq_stream = 1;
    wait_cycles(400);

    // rst_n alone in mid-traffic, with a counter read open
    read_ops.push_back(read_op(ENQ_COUNT_ADDR));
    core_pulse(cycle + 3);
    recover(1, 9);
    wait_cycles(400);

    // axi_rst_n alone in mid-traffic; a read is offered through the reset
    read_ops.push_back(read_op(DEQ_COUNT_ADDR));
    axi_pulse(next_axi_tick() + 2);
    wait_until(axi_fall_at + 1);
    read_ops.push_back(read_op(ENQ_COUNT_ADDR));
    recover(0, 0);
    wait_cycles(400);

    // both together in mid-traffic
    write_ops.push_back(write_op(PROFILE_BASE + 8 * 6, 77, 4'hF));
    core_pulse(next_axi_tick() + 4);
    axi_pulse(core_fall_at);
    wait_until(core_fall_at + 1);
    read_ops.push_back(read_op(STATUS_ADDR));
    recover(1, 20);
    wait_cycles(400);
    drain(4000);
    check_counters();

    // span of one write and read held together
    w = write_op(GROUP_BASE + 4 * 30, 'h0F0F1111, 4'hF);
    r = read_op(GROUP_BASE + 4 * 30);
    w.address_delay = 0;
    w.data_delay = 0;
    w.ready_delay = 0;
    r.address_delay = 0;
    r.ready_delay = 0;
    start = next_axi_tick();
    wait_until(start - 1);
    write_ops.push_back(w);
    read_ops.push_back(r);
    wait_op(w);
    wait_op(r);
    span = ((w.response_cycle > r.response_cycle) ? w.response_cycle : r.response_cycle) - start + 4;
    $display("write and read held together take %0d cycles; resets swept over %0d offsets", span - 4, span);

    // light traffic keeps the pipelines in a random state while the pulses land
    stream_defaults();
    gen_idle_percent = 70;
    enq_stream = 1;
    for (int target = 0; target < 2; target++)
      for (int kind = 0; kind < 3; kind++)
        for (int offset = (kind == 1) ? -2 : -CORE_RESET_EDGES; offset < span; offset += (kind == 0) ? 1 : 2)
          sweep_case(target, kind, offset);
    enq_stream = 0;
    for (int kind = 0; kind < 3; kind++)
      $display("sweep %s: writes answered OKAY %0d, SLVERR %0d, dropped %0d", (kind == 0) ? "rst_n" : (kind == 1) ? "axi_rst_n" : "both",
               sweep_outcomes[kind][0], sweep_outcomes[kind][2], sweep_outcomes[kind][3]);
    drain(4000);
    check_counters();
    test_mode_reset();
  endtask

  // one write and one read offered at an axi_clk edge near a fall of rst_n; none may be taken at an edge at
  // which the core is in reset, and one held through the reset is taken once the readies rise and performed
  task automatic reset_port_case(bit edge_with_axi, int offset, int unsigned data);
    int fall;
    int offer;
    int entry_edge;
    int release_edge;
    int unsigned old_entry;
    int unsigned entry;
    axi_op_c w;
    axi_op_c r;
    axi_op_c readback;
    shadow_c target;
    bit write_late;
    bit read_late;

    read_expect(STATUS_ADDR, (NUM_SLOTS << 16) | 1, "STATUS before rst_n");
    read_expect(CONTROL_ADDR, 1, "CONTROL before rst_n");
    target = m.shadow_of(GROUP_BASE + 4 * 7);
    reg_read(GROUP_BASE + 4 * 7, old_entry);
    target.settle(old_entry);
    wait_cycles(4);

    // rst_n is first sampled low at the edge of cycle fall + 1; odd cycles carry axi_clk edges
    fall = next_axi_tick() + 8;
    if (edge_with_axi)
      fall++;
    offer = fall + 1 + offset;
    core_pulse(fall);
    w = write_op(GROUP_BASE + 4 * 7, data, 4'hF);
    r = read_op(ID_ADDR);
    w.judged = 0;
    r.judged = 0;
    w.address_delay = 0;
    w.data_delay = 0;
    w.ready_delay = 0;
    r.address_delay = 0;
    r.ready_delay = 0;
    wait_until(offer - 3);
    write_ops.push_back(w);
    read_ops.push_back(r);
    wait_op(w);
    wait_op(r);

    // transfers are taken at the axi_clk edge after the cycle the bench saw the ready in
    entry_edge = fall + 1 + CORE_RESET_EDGES;
    release_edge = core_rise_at + 1 + CORE_RESET_EDGES;
    write_late = w.address_cycle + 2 >= release_edge && w.data_cycle + 2 >= release_edge;
    read_late = r.address_cycle + 2 >= release_edge;

    readback = read_op(GROUP_BASE + 4 * 7);
    readback.judged = 0;
    read_ops.push_back(readback);
    wait_op(readback);
    entry = readback.rdata;
    if (readback.resp != OKAY)
      m.fail($sformatf("GROUP 7 read back after rst_n answered %0d", readback.resp));
    if (write_late && w.resp != OKAY)
      m.fail($sformatf("write held through rst_n (offset %0d) answered %0d, expected OKAY", offset, w.resp));
    if (w.resp == OKAY && entry != data)
      m.fail($sformatf("write answered OKAY (offset %0d) but GROUP 7 reads 0x%08h, expected 0x%08h", offset, entry, data));
    if (entry != data && entry != old_entry)
      m.fail($sformatf("GROUP 7 after rst_n (offset %0d) reads 0x%08h, neither old 0x%08h nor new 0x%08h",
                       offset, entry, old_entry, data));
    if (w.resp != OKAY && w.resp != SLVERR)
      m.fail($sformatf("write around rst_n (offset %0d) answered %0d", offset, w.resp));
    if (read_late && r.resp != OKAY)
      m.fail($sformatf("read held through rst_n (offset %0d) answered %0d, expected OKAY", offset, r.resp));
    if (r.resp == OKAY && r.rdata != ID_VALUE)
      m.fail($sformatf("ID read around rst_n (offset %0d) returned 0x%08h", offset, r.rdata));
    if (r.resp != OKAY && r.resp != SLVERR)
      m.fail($sformatf("read around rst_n (offset %0d) answered %0d", offset, r.resp));
    target.settle(entry);
    $display("rst_n first low at edge %0d (%s axi_clk), offered at edge %0d: write taken at edges %0d/%0d, answered %0d, %s; read taken at edge %0d, answered %0d; core in reset at edges %0d to %0d",
             fall + 1, edge_with_axi ? "with" : "without", offer, w.address_cycle + 2, w.data_cycle + 2, w.resp,
             (entry == data) ? "performed" : "not performed", r.address_cycle + 2, r.resp, entry_edge, release_edge - 1);

    wait_ready(3000);
    reg_write(CONTROL_ADDR, 1);
  endtask

  task automatic test_reset_port();
    int round;
    max_cycles = 20000;
    start_up();
    port_reset_strict = 1;
    round = 0;
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -2; offset <= CORE_RESET_EDGES + 3; offset++)
        if ((offset & 1) == phase) begin
          reset_port_case(phase == 0, offset, 'h12345678 + 'h01010101 * round);
          round++;
        end
  endtask

  // with test_mode high both resets come straight from their pins, so the readies fall before the
  // next clock edge instead of two edges later
  task automatic test_mode_reset();
    int fall;
    bit [4:0] before_fall;
    bit [4:0] after_fall;
    test_mode = 1'b1;
    wait_cycles(4);
    fall = next_axi_tick() + 4;
    if ((fall & 1) == 0)
      fall++;
    core_pulse(fall);
    axi_pulse(fall);
    wait_until(fall - 1);
    #(period_ns / 4.0);
    before_fall = {enq_ready, deq_req_ready, s_axi_awready, s_axi_wready, s_axi_arready};
    #(period_ns / 2.0);
    after_fall = {enq_ready, deq_req_ready, s_axi_awready, s_axi_wready, s_axi_arready};
    if (before_fall !== 5'b11111)
      m.fail($sformatf("test_mode reset: readies %05b before the reset pins fell, expected all high", before_fall));
    if (after_fall !== 5'b00000)
      m.fail($sformatf("test_mode reset: readies %05b before the first clock edge after the reset pins fell", after_fall));
    // released through the synchronizers, as in functional operation
    wait_until(fall + CORE_RESET_EDGES + 2);
    test_mode = 1'b0;
    recover(1, 5);
    check_counters();
  endtask

  task automatic test_errors();
    int c;
    int unsigned value;
    max_cycles = 40000;
    start_up();
    m.exact = 1;
    m.resync();
    read_expect(ERROR_ADDR, 0, "ERROR after reset");

    // requests for empty queues, the same queue in consecutive cycles
    c = cycle + 6;
    for (int i = 0; i < 4; i++) begin
      req_plan[c + 4 * i] = (i == 3) ? NUM_QUEUES - 1 : 47 * i;
      req_plan[c + 4 * i + 1] = (i == 3) ? NUM_QUEUES - 1 : 47 * i;
    end
    wait_until(c + 30);

    // requests for queue numbers at or above NUM_QUEUES, where the port is wide enough to name them
    if (NUM_QUEUES < (1 << QUEUE_WIDTH)) begin
      c = cycle + 6;
      req_plan[c] = NUM_QUEUES;
      req_plan[c + 1] = (1 << QUEUE_WIDTH) - 1;
      req_plan[c + 3] = NUM_QUEUES + 1;
      wait_until(c + 60);
      read_expect(ERROR_ADDR, 2, "ERROR after requests for queues at or above NUM_QUEUES");
      reg_write(ERROR_ADDR, 2);
      wait_cycles(8);
      read_expect(ERROR_ADDR, 0, "ERROR after clearing BAD_REQUEST");
    end else
      $display("queue numbers at or above NUM_QUEUES cannot be named on deq_req_queue; BAD_REQUEST left unexercised");

    // unicast descriptors for queues at or above NUM_QUEUES are discarded whole
    enq_fifo.push_back(descriptor(0, NUM_QUEUES, 100, 0, 0, 0, 0));
    enq_fifo.push_back(descriptor(0, 300, 100, 1, 0, 0, 0));
    enq_fifo.push_back(descriptor(0, 5, 100, 1, 0, 0, 0));
    enq_fifo.push_back(descriptor(0, 777, 100, 2, 0, 0, 1));
    enq_fifo.push_back(descriptor(0, 1023, 100, 3, 0, 0, 0));
    wait_walk_idle();
    wait_cycles(60);
    read_expect(ERROR_ADDR, 1, "ERROR after bad unicast queues");
    reg_read(DISCARD_COUNT_ADDR, value);

    // write-one-to-clear, bit by bit
    reg_write(ERROR_ADDR, 0);
    read_expect(ERROR_ADDR, 1, "ERROR after writing 0");
    reg_write(ERROR_ADDR, 2);
    read_expect(ERROR_ADDR, 1, "ERROR after writing 1 to BAD_REQUEST");
    reg_write(ERROR_ADDR, 4);
    read_expect(ERROR_ADDR, 1, "ERROR after writing 1 to the reserved bit");
    reg_write(ERROR_ADDR, 1);
    wait_cycles(8);
    read_expect(ERROR_ADDR, 0, "ERROR after clearing BAD_QUEUE");

    // clearing writes while bad descriptors keep arriving; the flag set after the last clear stays
    c = cycle + 6;
    for (int i = 0; i < 40; i++)
      enq_plan[c + 3 * i] = descriptor(0, NUM_QUEUES + i, 64, 0, 0, 0, 0);
    for (int i = 0; i < 5; i++) begin
      reg_write(ERROR_ADDR, 1);
      wait_cycles($urandom_range(6, 0));
    end
    wait_until(c + 3 * 40 + 60);
    reg_read(ERROR_ADDR, value);
    reg_write(ERROR_ADDR, 1);
    wait_cycles(8);
    read_expect(ERROR_ADDR, 0, "ERROR after the last clear");

    // pruned bitmaps that end up empty, and single copies left by pruning
    set_group(40, 'h0000, 'h0000);
    set_group(41, 1 << 9, 'h0010);
    set_group(42, (1 << 9) | (1 << 3), 'h0020);
    wait_cycles(12);
    m.resync();
    enq_fifo.push_back(descriptor(1, 40, 100, 0, 9, 0, 0));
    enq_fifo.push_back(descriptor(1, 40, 100, 0, 9, 1, 0));
    enq_fifo.push_back(descriptor(1, 41, 100, 1, 9, 0, 0));
    enq_fifo.push_back(descriptor(1, 41, 100, 1, 9, 1, 0));
    enq_fifo.push_back(descriptor(1, 41, 100, 1, 4, 0, 0));
    enq_fifo.push_back(descriptor(1, 42, 100, 2, 9, 0, 0));
    enq_fifo.push_back(descriptor(1, 42, 100, 2, 9, 1, 1));
    enq_fifo.push_back(descriptor(0, 12, 100, 2, 9, 0, 0));
    enq_fifo.push_back(descriptor(1, 40, 100, 0, 3, 1, 1));
    wait_walk_idle();
    sched_on = 1;
    wait_cycles(100);
    drain(3000);
    read_expect(ERROR_ADDR, 0, "ERROR after pruned packets");
    check_counters();
  endtask
