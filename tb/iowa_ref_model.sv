`ifndef IOWA_CORE_RESET_EDGES
`define IOWA_CORE_RESET_EDGES 2
`endif

package iowa_ref_model_pkg;

  localparam int NUM_QUEUES = 144;
  // per-queue arrays span every queue number, so that out-of-range numbers index safely
  localparam int QUEUE_SPACE = 1 << $clog2(NUM_QUEUES);
  localparam int NUM_SLOTS = 2048;
  localparam int NUM_HANDLES = 2048;
  localparam int NUM_GROUPS = 1024;
  localparam int NUM_PROFILES = 8;
  localparam int NUM_PORTS = 16;
  localparam int FAR = 1 << 30;

  // rst_n acts this many clk edges after the first edge that samples the new level
  localparam int CORE_RESET_EDGES = `IOWA_CORE_RESET_EDGES;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // register map
  localparam int ID_ADDR = 'h0000;
  localparam int CONTROL_ADDR = 'h0004;
  localparam int STATUS_ADDR = 'h0008;
  localparam int ERROR_ADDR = 'h000C;
  localparam int ENQ_COUNT_ADDR = 'h0010;
  localparam int ADMIT_COUNT_ADDR = 'h0014;
  localparam int DROP_COUNT_ADDR = 'h0018;
  localparam int DISCARD_COUNT_ADDR = 'h001C;
  localparam int DEQ_COUNT_ADDR = 'h0020;
  localparam int EMPTY_COUNT_ADDR = 'h0024;
  localparam int FREE_COUNT_ADDR = 'h0028;
  localparam int PROFILE_BASE = 'h0100;
  localparam int QUEUE_PROFILE_BASE = 'h1000;
  localparam int QUEUE_COUNT_BASE = 'h2000;
  localparam int QUEUE_BYTES_BASE = 'h3000;
  localparam int GROUP_BASE = 'h4000;

  localparam int DESC_LIMIT_RESET = 2048;
  localparam int BYTE_LIMIT_RESET = 'h1FFFFFF;
  localparam int ID_VALUE = 'h494F0000 | NUM_QUEUES;

  typedef enum int {UNDECIDED, ADMITTED, DROPPED, EITHER} decision_e;
  typedef enum int {NO, MAYBE, YES} tri_e;

  typedef struct {
    int cycle;
    int queue;
    bit repeated;
  } request_t;

  typedef struct {
    int request;
    int queue;
    bit last;
  } last_check_t;

  typedef struct {
    int first;
    int last;
  } window_t;

  function automatic bit [63:0] make_descriptor(int handle, int length, int class_number, int ingress,
                                                bit multicast, int target, int edit, int meta,
                                                bit hairpin, bit nodrop);
    bit [63:0] data;
    data = '0;
    data[10:0] = handle[10:0];
    data[24:11] = length[13:0];
    data[27:25] = class_number[2:0];
    data[31:28] = ingress[3:0];
    data[32] = multicast;
    data[42:33] = target[9:0];
    data[58:43] = edit[15:0];
    data[61:59] = meta[2:0];
    data[62] = hairpin;
    data[63] = nodrop;
    return data;
  endfunction

  function automatic bit [47:0] make_copy(int handle, int length, int class_number, bit single,
                                          int edit, int meta);
    bit [47:0] desc;
    desc = '0;
    desc[10:0] = handle[10:0];
    desc[24:11] = length[13:0];
    desc[27:25] = class_number[2:0];
    desc[28] = single;
    desc[44:29] = edit[15:0];
    desc[47:45] = meta[2:0];
    return desc;
  endfunction

  function automatic int popcount16(bit [15:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += bits[i];
    return count;
  endfunction

  // register with the windows in which its recent writes may have landed
  class shadow_c;
    int unsigned value_of[$];
    int landed_lo[$];
    int landed_hi[$];
    bit known_of[$];

    function new();
      value_of.delete();
      landed_lo.delete();
      landed_hi.delete();
      known_of.delete();
      value_of.push_back(0);
      landed_lo.push_back(-FAR);
      landed_hi.push_back(-FAR);
      known_of.push_back(0);
    endfunction

    function void settle(int unsigned value);
      value_of.delete();
      landed_lo.delete();
      landed_hi.delete();
      known_of.delete();
      value_of.push_back(value);
      landed_lo.push_back(-FAR);
      landed_hi.push_back(-FAR);
      known_of.push_back(1);
    endfunction

    function void set_reset(int unsigned value);
      settle(value);
    endfunction

    function void begin_write(int unsigned value, int cycle);
      // a write announced ahead keeps the cycle of its announcement
      if (landed_hi[landed_hi.size() - 1] == FAR && value_of[value_of.size() - 1] == value &&
          known_of[known_of.size() - 1])
        return;
      value_of.push_back(value);
      landed_lo.push_back(cycle);
      landed_hi.push_back(FAR);
      known_of.push_back(1);
      if (value_of.size() > 8) begin
        void'(value_of.pop_front());
        void'(landed_lo.pop_front());
        void'(landed_hi.pop_front());
        void'(known_of.pop_front());
      end
    endfunction

    function void end_write(int cycle);
      landed_hi[landed_hi.size() - 1] = cycle;
    endfunction

    // a write that a reset cut off is performed whole or not at all
    function void abandon();
      landed_hi[landed_hi.size() - 1] = FAR;
    endfunction

    // a write whose data never came is taken back
    function void revert();
      if (value_of.size() > 1) begin
        void'(value_of.pop_back());
        void'(landed_lo.pop_back());
        void'(landed_hi.pop_back());
        void'(known_of.pop_back());
      end
    endfunction

    function bit in_force(int index, int lo, int hi);
      if (landed_lo[index] > hi)
        return 0;
      if (index + 1 < value_of.size() && landed_hi[index + 1] < lo)
        return 0;
      return 1;
    endfunction

    function bit possible(int lo, int hi, int unsigned value);
      for (int i = 0; i < value_of.size(); i++)
        if (in_force(i, lo, hi) && (!known_of[i] || value_of[i] == value))
          return 1;
      return 0;
    endfunction

    // the distinct values that may be in force at some cycle of [lo, hi]: 0 when one is unknown, 3 for more than two
    function int values(int lo, int hi, output int unsigned first, output int unsigned second);
      int count;
      count = 0;
      first = value_of[value_of.size() - 1];
      second = first;
      for (int i = 0; i < value_of.size(); i++) begin
        if (!in_force(i, lo, hi))
          continue;
        if (!known_of[i])
          return 0;
        if (count == 0) begin
          first = value_of[i];
          second = value_of[i];
          count = 1;
        end else if (value_of[i] != first && (count == 1 || value_of[i] != second)) begin
          if (count == 1)
            second = value_of[i];
          count = (count == 1) ? 2 : 3;
        end
      end
      return count;
    endfunction
  endclass

  typedef class packet_c;

  class copy_c;
    packet_c packet;
    int queue;
    bit [47:0] desc;
    int length;
    int order;
    int walk;
    int t_lo;
    int t_hi;
    int alternative;
    bit nodrop;
    decision_e decision;
    bit seen;
    bit skipped;
    bit void_copy;
    int request;

    function new();
      packet = null;
      queue = 0;
      desc = '0;
      length = 0;
      order = 0;
      walk = 0;
      t_lo = 0;
      t_hi = FAR;
      alternative = 0;
      nodrop = 0;
      decision = UNDECIDED;
      seen = 0;
      skipped = 0;
      void_copy = 0;
      request = FAR;
    endfunction

    // a copy of an unresolved group race is not known to exist
    function bit admitted_known();
      return !void_copy && (seen || (decision == ADMITTED && (packet.alternatives == 1 || packet.choice == alternative)));
    endfunction

    function bit dropped_known();
      return void_copy || skipped || decision == DROPPED;
    endfunction

    function bit resolved();
      return admitted_known() || dropped_known();
    endfunction
  endclass

  class packet_c;
    int handle;
    bit [63:0] data;
    int taken;
    copy_c copies[$];
    int alternatives;
    int choice;
    bit discarded;
    int walk_end;

    function new();
      handle = 0;
      data = '0;
      taken = 0;
      alternatives = 1;
      choice = 0;
      discarded = 0;
      walk_end = 0;
    endfunction
  endclass

  class queue_c;
    copy_c copies[$];
    bit reported;

    function new();
      reported = 0;
    endfunction
  endclass

  class axi_op_c;
    bit write;
    int addr;
    int unsigned data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    int ready_delay;
    bit address_done;
    bit data_done;
    bit done;
    bit aborted;
    bit judged;
    int start;
    int address_cycle;
    int data_cycle;
    int response_cycle;
    int first_valid_cycle;
    bit [1:0] resp;
    int unsigned rdata;

    function new();
      write = 0;
      addr = 0;
      data = 0;
      strobe = 4'hF;
      address_delay = 0;
      data_delay = 0;
      ready_delay = 0;
      address_done = 0;
      data_done = 0;
      done = 0;
      aborted = 0;
      judged = 1;
      start = 0;
      address_cycle = 0;
      data_cycle = 0;
      response_cycle = 0;
      first_valid_cycle = -1;
      resp = 2'b00;
      rdata = 0;
    endfunction
  endclass

  class iowa_model;
    int now;
    int errors;
    int messages;
    bit exact;
    bit trace;
    bit a1;

    queue_c queues[QUEUE_SPACE];
    copy_c issued[$];
    int issue_base;
    int next_order;
    int last_lo;
    int last_hi;
    int walk_count;
    int decide_order;
    int event_order;
    packet_c live[NUM_HANDLES];

    shadow_c group[NUM_GROUPS];
    shadow_c desc_limit[NUM_PROFILES];
    shadow_c byte_limit[NUM_PROFILES];
    shadow_c queue_profile[QUEUE_SPACE];
    shadow_c control;

    bit scheduled[QUEUE_SPACE];
    int cleared_at[QUEUE_SPACE];
    int outstanding[QUEUE_SPACE];
    request_t requests[$];
    last_check_t last_checks[$];
    int event_at[int];
    axi_op_c read_checks[$];

    // free-list refill, from the copy of order refill_order to the pop of cycle refill_until
    int refill_order;
    int refill_slot;
    int refill_until;
    int refill_meets;
    int refill_holds;

    // counter history since the last core reset
    window_t enq_log[$];
    window_t deq_log[$];
    window_t empty_log[$];
    window_t free_log[$];
    window_t discard_log[$];
    int purged_admitted;
    int purged_dropped;

    // error flag history: BAD_QUEUE, BAD_REQUEST
    int flag_last[2];
    int clear_lo[2];
    int clear_hi[2];

    int reset_end;
    int ready_seen;

    // how many checks were exact
    int exact_events;
    int exact_lasts;
    int loose_lasts;
    int exact_responses;
    int loose_responses;

    function new();
      now = 0;
      errors = 0;
      messages = 0;
      exact = 0;
      trace = 0;
      a1 = 0;
      exact_events = 0;
      exact_lasts = 0;
      loose_lasts = 0;
      exact_responses = 0;
      loose_responses = 0;
      for (int q = 0; q < QUEUE_SPACE; q++) begin
        queues[q] = new();
        queue_profile[q] = new();
      end
      for (int g = 0; g < NUM_GROUPS; g++)
        group[g] = new();
      for (int p = 0; p < NUM_PROFILES; p++) begin
        desc_limit[p] = new();
        byte_limit[p] = new();
      end
      control = new();
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (messages < 40)
        $display("BENCH ERROR cycle %0d: %s", now, text);
      messages++;
    endfunction

    function void note(string text);
      $display("cycle %0d: %s", now, text);
    endfunction

    // rst_n forgets every queue, handle and pending response
    function void core_reset();
      for (int q = 0; q < QUEUE_SPACE; q++) begin
        queues[q].copies.delete();
        queues[q].reported = 0;
        queue_profile[q].set_reset(0);
        scheduled[q] = 0;
        cleared_at[q] = -FAR;
        outstanding[q] = 0;
      end
      for (int p = 0; p < NUM_PROFILES; p++) begin
        desc_limit[p].set_reset(DESC_LIMIT_RESET);
        byte_limit[p].set_reset(BYTE_LIMIT_RESET);
      end
      control.set_reset(0);
      for (int h = 0; h < NUM_HANDLES; h++)
        live[h] = null;
      issued.delete();
      issue_base = next_order;
      decide_order = next_order;
      event_order = next_order;
      last_lo = -FAR;
      last_hi = -FAR;
      refill_order = FAR;
      refill_slot = 0;
      refill_until = -FAR;
      refill_meets = 0;
      refill_holds = 0;
      requests.delete();
      last_checks.delete();
      event_at.delete();
      read_checks.delete();
      enq_log.delete();
      deq_log.delete();
      empty_log.delete();
      free_log.delete();
      discard_log.delete();
      purged_admitted = 0;
      purged_dropped = 0;
      for (int b = 0; b < 2; b++) begin
        flag_last[b] = -FAR;
        clear_lo[b] = -FAR;
        clear_hi[b] = -FAR;
      end
      reset_end = FAR;
      ready_seen = FAR;
    endfunction

    function void core_release(int cycle);
      reset_end = cycle + CORE_RESET_EDGES;
    endfunction

    function copy_c issued_at(int order);
      if (order < issue_base || order >= issue_base + issued.size())
        return null;
      return issued[order - issue_base];
    endfunction

    // the free-FIFO credit may stop the walk for this cycle: every copy not yet surely written may come one later
    function void walk_may_stop();
      for (int i = issued.size() - 1; i >= 0; i--) begin
        if (issued[i].t_hi < now)
          break;
        if (issued[i].t_hi < FAR && !issued[i].seen)
          issued[i].t_hi++;
      end
      if (last_hi >= now && last_hi < FAR)
        last_hi++;
    endfunction

    // pipeline assumed empty from here on, so the next packet starts on the idle rule
    function void resync();
      last_hi = last_lo;
    endfunction

    // admission against the profile in force over the judging window
    function decision_e judge(copy_c c);
      int desc_lo;
      int desc_hi;
      int bytes_lo;
      int bytes_hi;
      int judge_lo;
      int judge_hi;
      int unsigned profiles[2];
      int profile_count;
      bit all_admit;
      bit all_drop;

      if (c.nodrop)
        return ADMITTED;
      desc_lo = 0;
      desc_hi = 0;
      bytes_lo = 0;
      bytes_hi = 0;
      judge_lo = c.t_lo - 4;
      judge_hi = (c.t_hi >= FAR) ? FAR : c.t_hi;
      for (int i = 0; i < queues[c.queue].copies.size(); i++) begin
        copy_c d;
        bit removed_certain;
        bit removed_possible;
        d = queues[c.queue].copies[i];
        if (d == c)
          break;
        if (d.dropped_known())
          continue;
        removed_certain = d.seen && d.request + 5 < judge_lo;
        removed_possible = d.seen ? (d.request <= judge_hi) : (judge_hi > now - 5);
        if (!removed_certain) begin
          desc_hi++;
          bytes_hi += d.length;
        end
        if (d.admitted_known() && !removed_possible) begin
          desc_lo++;
          bytes_lo += d.length;
        end
      end

      profile_count = queue_profile[c.queue].values(judge_lo, judge_hi, profiles[0], profiles[1]);
      if (profile_count == 3)
        return EITHER;
      if (profile_count == 0) begin
        fail($sformatf("profile of queue %0d is unknown", c.queue));
        return EITHER;
      end
      all_admit = 1;
      all_drop = 1;
      for (int i = 0; i < profile_count; i++) begin
        int unsigned dl[2];
        int unsigned bl[2];
        int dl_count;
        int bl_count;
        dl_count = desc_limit[profiles[i] & 7].values(judge_lo, judge_hi, dl[0], dl[1]);
        bl_count = byte_limit[profiles[i] & 7].values(judge_lo, judge_hi, bl[0], bl[1]);
        if (dl_count == 3 || bl_count == 3)
          return EITHER;
        for (int a = 0; a < dl_count; a++)
          for (int b = 0; b < bl_count; b++) begin
            if (!(desc_hi < int'(dl[a]) && bytes_hi < int'(bl[b])))
              all_admit = 0;
            if (!(desc_lo >= int'(dl[a]) || bytes_lo >= int'(bl[b])))
              all_drop = 0;
          end
        if (dl_count == 0 || bl_count == 0) begin
          all_admit = 0;
          all_drop = 0;
        end
      end
      if (all_admit)
        return ADMITTED;
      if (all_drop)
        return DROPPED;
      return EITHER;
    endfunction

    function void set_decision(copy_c c, decision_e decision);
      c.decision = decision;
      if (decision == DROPPED && c.seen)
        fail($sformatf("queue %0d sent handle %0d although admission had to drop it",
                       c.queue, c.packet.handle));
      if (decision == ADMITTED && c.skipped && c.packet.alternatives == 1)
        fail($sformatf("admitted copy of handle %0d for queue %0d was lost (skipped or freed unsent)",
                       c.packet.handle, c.queue));
    endfunction

    // replication of one descriptor taken on enq_ in this cycle
    function packet_c enqueue(bit [63:0] data);
      packet_c p;
      int handle;
      int length;
      int class_number;
      int ingress;
      bit multicast;
      int target;
      int meta;
      bit hairpin;
      bit nodrop;
      int unsigned entries[2];
      int entry_count;
      int counts[2];
      int min_count;
      int max_count;
      int base_lo;
      int base_hi;

      p = new();
      handle = data[10:0];
      length = data[24:11];
      class_number = data[27:25];
      ingress = data[31:28];
      multicast = data[32];
      target = data[42:33];
      meta = data[61:59];
      hairpin = data[62];
      nodrop = data[63];
      p.handle = handle;
      p.data = data;
      p.taken = now;
      enq_log.push_back('{now + 1, now + 4});
      if (live[handle] != null)
        fail($sformatf("bench fault: handle %0d sent while live", handle));
      live[handle] = p;

      if (!multicast) begin
        entry_count = 1;
        entries[0] = 0;
      end else begin
        // the lookup of a packet held in the input buffer may come some cycles after it was taken
        entry_count = group[target].values(now, now + 16, entries[0], entries[1]);
        if (entry_count == 3) begin
          fail($sformatf("bench fault: group %0d changed more than once around one lookup", target));
          entry_count = 2;
        end
        if (entry_count == 0) begin
          fail($sformatf("bench fault: group %0d used before it was written", target));
          entry_count = 1;
        end
      end
      p.alternatives = entry_count;
      p.choice = (entry_count == 1) ? 1 : 0;

      base_lo = (now + 7 > last_lo + 1) ? now + 7 : last_lo + 1;
      base_hi = (!exact || last_hi >= FAR) ? FAR : ((now + 7 > last_hi + 1) ? now + 7 : last_hi + 1);

      for (int a = 0; a < entry_count; a++) begin
        bit [15:0] bitmap;
        int edit_base;
        int k;
        counts[a] = 0;
        if (!multicast) begin
          if (target < NUM_QUEUES) begin
            copy_c c;
            c = new();
            c.queue = target;
            c.desc = make_copy(handle, length, class_number, 1, data[58:43], meta);
            counts[a] = 1;
            add_copy(p, c, a + 1, 0, base_lo, base_hi, length, nodrop);
          end
          continue;
        end
        bitmap = entries[a][15:0];
        edit_base = entries[a][31:16];
        if (!hairpin)
          bitmap[ingress] = 1'b0;
        k = 0;
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (bitmap[port]) begin
            copy_c c;
            c = new();
            c.queue = 8 * port + class_number;
            c.desc = make_copy(handle, length, class_number, popcount16(bitmap) == 1,
                               (edit_base + port) & 'hFFFF, meta);
            add_copy(p, c, a + 1, k, base_lo, base_hi, length, nodrop);
            k++;
          end
        end
        counts[a] = k;
      end

      // a descriptor without copies takes one walk cycle, as one copy would
      min_count = (counts[0] > 0) ? counts[0] : 1;
      max_count = min_count;
      if (entry_count == 2 && ((counts[1] > 0) ? counts[1] : 1) != min_count)
        fail("bench fault: racing group entries must give walks of one length");
      last_lo = base_lo + min_count - 1;
      last_hi = (base_hi >= FAR) ? FAR : base_hi + max_count - 1;
      walk_count += max_count;
      p.walk_end = last_lo;
      if (trace)
        $display("trace %0d: enq handle %0d %s target %0d class %0d ingress %0d, %0d copies, first written %0d..%0d",
                 now, handle, multicast ? "mcast" : "ucast", target, class_number, ingress, counts[0], base_lo,
                 base_hi);
      if (counts[0] == 0 && (entry_count == 1 || counts[1] == 0)) begin
        p.discarded = 1;
        if (!multicast)
          flag_last[0] = now;
        discard_log.push_back('{now + 1, (last_hi < FAR) ? last_hi + 8 : FAR});
      end
      return p;
    endfunction

    function void add_copy(packet_c p, copy_c c, int alternative, int k, int base_lo, int base_hi,
                           int length, bit nodrop);
      c.packet = p;
      c.length = length;
      c.alternative = alternative;
      c.nodrop = nodrop;
      c.walk = walk_count + k;
      c.t_lo = base_lo + k;
      c.t_hi = (base_hi >= FAR) ? FAR : base_hi + k;
      c.order = next_order;
      next_order++;
      p.copies.push_back(c);
      queues[c.queue].copies.push_back(c);
      issued.push_back(c);
      if (c.t_hi >= FAR)
        set_decision(c, judge(c));
      else if (nodrop)
        set_decision(c, ADMITTED);
    endfunction

    // a copy returned by request R was written by cycle R, and every copy issued before it earlier still
    function void tighten(copy_c c, int bound);
      int index;
      if (bound >= c.t_hi)
        return;
      c.t_hi = bound;
      if (c.t_hi < c.t_lo)
        fail($sformatf("handle %0d for queue %0d was returned before it could have been written (earliest cycle %0d)",
                       c.packet.handle, c.queue, c.t_lo));
      index = c.order - issue_base - 1;
      while (index >= 0) begin
        copy_c d;
        int limit;
        d = issued[index];
        index--;
        if (d.packet == c.packet && d.alternative != c.alternative)
          continue;
        limit = bound - (c.walk - d.walk);
        if (d.t_hi <= limit)
          break;
        d.t_hi = limit;
      end
    endfunction

    // descriptors held by a queue at the start of cycle X, from copies ahead of a limit
    function void count_at(int queue, copy_c limit, int x, output int lo, output int hi);
      lo = 0;
      hi = 0;
      for (int i = 0; i < queues[queue].copies.size(); i++) begin
        copy_c d;
        bit popped;
        d = queues[queue].copies[i];
        if (d == limit)
          break;
        popped = d.seen && d.request <= x - 2;
        if (popped)
          continue;
        if (d.admitted_known() && d.t_hi < x)
          lo++;
        if (!d.dropped_known() && d.t_lo < x)
          hi++;
      end
    endfunction

    function tri_e held_before(copy_c c, int x);
      int lo;
      int hi;
      count_at(c.queue, c, x, lo, hi);
      if (lo > 0)
        return YES;
      if (hi == 0)
        return NO;
      return MAYBE;
    endfunction

    function tri_e visible(copy_c c, int request);
      tri_e held;
      if (request < c.t_lo)
        return NO;
      // in A1 a copy is visible from its write cycle, empty queue or not
      if (a1) begin
        if (c.t_hi < FAR && request >= c.t_hi)
          return YES;
        return (c.t_lo == c.t_hi) ? YES : MAYBE;
      end
      if (c.t_lo != c.t_hi) begin
        if (c.t_hi < FAR && request >= c.t_hi + 1)
          return YES;
        return MAYBE;
      end
      if (request >= c.t_lo + 1)
        return YES;
      held = held_before(c, c.t_lo);
      if (held == YES)
        return YES;
      if (held == NO)
        return NO;
      return MAYBE;
    endfunction

    function void choose(packet_c p, int alternative);
      if (p.choice == alternative)
        return;
      if (p.choice != 0) begin
        fail($sformatf("handle %0d mixes the old and the new group entry", p.handle));
        return;
      end
      p.choice = alternative;
      for (int i = 0; i < p.copies.size(); i++)
        if (p.copies[i].alternative != alternative) begin
          if (p.copies[i].seen)
            fail($sformatf("handle %0d mixes the old and the new group entry", p.handle));
          p.copies[i].void_copy = 1;
        end
    endfunction

    function void match_response(int request, int queue, bit empty, bit [47:0] data);
      bit matched;
      bit decided;
      matched = 0;
      decided = 1;
      for (int i = 0; i < queues[queue].copies.size(); i++) begin
        copy_c d;
        d = queues[queue].copies[i];
        if (d.seen || d.dropped_known())
          continue;
        if (!d.admitted_known() || visible(d, request) == MAYBE)
          decided = 0;
        break;
      end
      if (decided)
        exact_responses++;
      else
        loose_responses++;
      for (int i = 0; i < queues[queue].copies.size(); i++) begin
        copy_c d;
        tri_e seeable;
        bit admitted;
        d = queues[queue].copies[i];
        if (d.seen || d.dropped_known())
          continue;
        seeable = visible(d, request);
        admitted = d.admitted_known();
        if (!empty && d.desc == data && !(d.alternative != d.packet.choice && d.packet.choice != 0)) begin
          if (seeable == NO)
            fail($sformatf("request %0d for queue %0d returned handle %0d before the visibility rule allows (written no earlier than %0d)",
                           request, queue, d.packet.handle, d.t_lo));
          d.seen = 1;
          d.request = request;
          if (d.decision == DROPPED)
            fail($sformatf("queue %0d sent handle %0d although admission had to drop it", queue, d.packet.handle));
          if (d.packet.alternatives > 1)
            choose(d.packet, d.alternative);
          tighten(d, request);
          matched = 1;
          break;
        end
        if (!empty) begin
          if (admitted) begin
            fail($sformatf("request %0d for queue %0d returned %012h, but the oldest copy is %012h (handle %0d)",
                           request, queue, data, d.desc, d.packet.handle));
            return;
          end
          d.skipped = 1;
          continue;
        end
        if (seeable == YES) begin
          if (admitted) begin
            fail($sformatf("request %0d for queue %0d got an empty response, but handle %0d (written by cycle %0d) is visible",
                           request, queue, d.packet.handle, d.t_hi));
            return;
          end
          d.skipped = 1;
          continue;
        end
        break;
      end
      if (!empty && !matched)
        fail($sformatf("request %0d for queue %0d returned %012h, which the model does not hold", request, queue, data));
    endfunction

    // the free lists refill at full rate after every slot has been in use: from the copy issued skip
    // copies after the next, each copy takes the slot popped in the cycle before its AD, and the lists
    // give back first_slot and the slots below it in turn
    function void refill(int skip, int first_slot);
      refill_order = next_order + skip;
      refill_slot = first_slot;
      refill_until = FAR;
      refill_meets = 0;
      refill_holds = 0;
    endfunction

    // slot of a copy while the refill holds, or -1 once the walk has left its pattern
    function int refill_slot_of(copy_c c);
      copy_c first;
      first = issued_at(refill_order);
      if (c == null || first == null || c.order < refill_order || c.t_lo - 2 >= refill_until)
        return -1;
      for (int order = refill_order; order <= c.order; order++) begin
        copy_c d;
        d = issued_at(order);
        if (d.dropped_known() || d.t_lo != d.t_hi || d.t_lo != first.t_lo + order - refill_order)
          return -1;
      end
      return refill_slot - (c.order - refill_order);
    endfunction

    // a DQ's link read takes port B of the successor's bank in R+1. In the refill a pop of that bank
    // waits a cycle, so the copy that was to take it in AD in R+2 finds no slot and the walk from that
    // copy on is one cycle late. The slot that the DQ frees covers every later pop.
    function void refill_request(request_t r);
      copy_c held[$];
      copy_c taker;
      int successor_slot;
      int popped_slot;
      if (r.cycle + 1 >= refill_until || r.repeated || r.queue >= NUM_QUEUES)
        return;
      foreach (queues[r.queue].copies[i])
        if (!queues[r.queue].copies[i].seen && !queues[r.queue].copies[i].dropped_known())
          held.push_back(queues[r.queue].copies[i]);
      if (held.size() == 0)
        return;
      if (outstanding[r.queue] > 1 || visible(held[0], r.cycle) == MAYBE ||
          (held.size() > 1 && held[1].t_lo <= r.cycle && held[1].t_hi > r.cycle)) begin
        fail($sformatf("bench fault: request %0d for queue %0d in the free-list refill with an unsettled pop",
                       r.cycle, r.queue));
        return;
      end
      if (visible(held[0], r.cycle) == NO)
        return;
      refill_until = r.cycle + 2;
      if (held.size() < 2 || held[1].t_hi > r.cycle)
        return;

      taker = null;
      for (int i = issued.size() - 1; i >= 0 && issued[i].t_lo >= r.cycle + 3; i--)
        if (issued[i].t_lo == r.cycle + 3)
          taker = issued[i];
      successor_slot = refill_slot_of(held[1]);
      popped_slot = refill_slot_of(taker);
      if (successor_slot < 0 || popped_slot < 0)
        return;
      refill_meets++;
      if (successor_slot % 4 != popped_slot % 4)
        return;

      refill_holds++;
      note($sformatf("link read of slot %0d for request %0d meets the pop of slot %0d, so handle %0d waits in AD",
                     successor_slot, r.cycle, popped_slot, taker.packet.handle));
      for (int i = issued.size() - 1; i >= 0 && issued[i].order >= taker.order; i--) begin
        issued[i].t_lo++;
        if (issued[i].t_hi < FAR)
          issued[i].t_hi++;
      end
      if (last_lo >= r.cycle + 3)
        last_lo++;
      if (last_hi >= r.cycle + 3 && last_hi < FAR)
        last_hi++;
    endfunction

    // a queue named again in the next cycle gets an empty response and is left as it was
    function void request(int queue);
      request_t r;
      r.cycle = now;
      r.queue = queue;
      r.repeated = requests.size() > 0 && requests[$].cycle == now - 1 && requests[$].queue == queue;
      if (queue >= NUM_QUEUES)
        flag_last[1] = now;
      requests.push_back(r);
      outstanding[queue]++;
      refill_request(r);
      if (trace)
        $display("trace %0d: request queue %0d", now, queue);
    endfunction

    // deq_rsp_ of this cycle, against the request taken five cycles before
    function void observe_response(bit valid, int queue, bit last, bit empty, bit [47:0] data);
      request_t r;
      last_check_t check;
      bit due;
      while (requests.size() > 0 && requests[0].cycle < now - 5)
        void'(requests.pop_front());
      due = requests.size() > 0 && requests[0].cycle == now - 5;
      if (valid && !due) begin
        fail($sformatf("deq_rsp_valid without a request taken in cycle %0d", now - 5));
        return;
      end
      if (!due)
        return;
      r = requests.pop_front();
      outstanding[r.queue]--;
      if (trace)
        $display("trace %0d: rsp for request %0d queue %0d: valid %0b queue %0d last %0b empty %0b data %012h",
                 now, r.cycle, r.queue, valid, queue, last, empty, data);
      if (!valid) begin
        fail($sformatf("no response in cycle %0d for the request of cycle %0d (queue %0d)", now, r.cycle, r.queue));
        return;
      end
      if (queue != r.queue)
        fail($sformatf("response names queue %0d, request of cycle %0d was for queue %0d", queue, r.cycle, r.queue));
      if (empty && data != 0)
        fail($sformatf("empty response for queue %0d carries data %012h", r.queue, data));
      if (r.queue >= NUM_QUEUES) begin
        if (!empty || !last)
          fail($sformatf("request of cycle %0d for queue %0d, at or above NUM_QUEUES, answered empty %0b last %0b, expected 1 1",
                         r.cycle, r.queue, empty, last));
        deq_log.push_back('{r.cycle + 1, now + 3});
        if (empty) begin
          void'(deq_log.pop_back());
          empty_log.push_back('{r.cycle + 1, now + 3});
        end
        return;
      end
      if (r.repeated) begin
        if (!empty)
          fail($sformatf("request of cycle %0d named queue %0d again after the previous cycle, but got data",
                         r.cycle, r.queue));
      end else
        match_response(r.cycle, r.queue, empty, data);
      if (empty)
        empty_log.push_back('{r.cycle + 1, now + 3});
      else
        deq_log.push_back('{r.cycle + 1, now + 3});
      check.request = r.cycle;
      check.queue = r.queue;
      check.last = last;
      last_checks.push_back(check);
    endfunction

    // scheduler's own non-empty set: an event sets, a last flag clears, an event wins
    function void update_schedule(bit event_valid, int event_queue, bit rsp_valid, int rsp_queue, bit last);
      if (rsp_valid && last && !(event_valid && event_queue == rsp_queue)) begin
        if (scheduled[rsp_queue])
          cleared_at[rsp_queue] = now;
        scheduled[rsp_queue] = 0;
      end
      if (event_valid) begin
        scheduled[event_queue] = 1;
        cleared_at[event_queue] = FAR;
        queues[event_queue].reported = 0;
      end
    endfunction

    function int event_delay();
      return a1 ? 0 : 1;
    endfunction

    function void observe_event(int queue);
      bit found;
      int written;
      if (trace)
        $display("trace %0d: event queue %0d", now, queue);
      event_at[now] = queue;
      found = 0;
      written = now - event_delay();
      for (int i = 0; i < queues[queue].copies.size(); i++) begin
        copy_c d;
        d = queues[queue].copies[i];
        if (!d.dropped_known() && d.t_lo <= written && d.t_hi >= written)
          found = 1;
      end
      if (!found) begin
        fail($sformatf("event for queue %0d, but no copy for it can have been written in cycle %0d", queue, written));
        if (trace)
          for (int i = 0; i < queues[queue].copies.size(); i++)
            $display("trace   holds handle %0d t %0d..%0d decision %0d seen %0b skipped %0b void %0b",
                     queues[queue].copies[i].packet.handle, queues[queue].copies[i].t_lo, queues[queue].copies[i].t_hi,
                     queues[queue].copies[i].decision, queues[queue].copies[i].seen, queues[queue].copies[i].skipped,
                     queues[queue].copies[i].void_copy);
      end
    endfunction

    // handle taken on free_ in this cycle
    function bit observe_free(int handle);
      packet_c p;
      p = live[handle];
      free_log.push_back('{now + 1, now + 4});
      if (trace)
        $display("trace %0d: free handle %0d", now, handle);
      if (p == null) begin
        fail($sformatf("handle %0d returned on free_ but not held by the block", handle));
        return 0;
      end
      for (int i = 0; i < p.copies.size(); i++) begin
        copy_c d;
        d = p.copies[i];
        if (d.void_copy || d.seen)
          continue;
        if (d.admitted_known()) begin
          fail($sformatf("handle %0d returned while its admitted copy for queue %0d had not been sent", handle, d.queue));
          continue;
        end
        d.skipped = 1;
      end
      if (p.copies.size() == 0 && now < p.taken + 1)
        fail($sformatf("handle %0d returned before it was taken", handle));
      live[handle] = null;
      return 1;
    endfunction

    function int stored();
      int count;
      count = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        for (int i = 0; i < queues[q].copies.size(); i++)
          if (!queues[q].copies[i].seen && !queues[q].copies[i].dropped_known())
            count++;
      return count;
    endfunction

    function int live_handles();
      int count;
      count = 0;
      for (int h = 0; h < NUM_HANDLES; h++)
        if (live[h] != null)
          count++;
      return count;
    endfunction

    // deferred checks, once every response that they depend on has been seen
    function void step();
      copy_c c;

      c = issued_at(decide_order);
      while (c != null && (c.decision != UNDECIDED || (c.t_hi < FAR && c.t_hi + 5 <= now))) begin
        if (c.decision == UNDECIDED)
          set_decision(c, judge(c));
        decide_order++;
        c = issued_at(decide_order);
      end

      c = issued_at(event_order);
      while (c != null && c.order < decide_order && (c.t_hi + 6 <= now || c.t_hi >= FAR)) begin
        if (c.t_lo == c.t_hi && !c.void_copy) begin
          tri_e held;
          bit seen_event;
          held = held_before(c, c.t_lo);
          seen_event = event_at.exists(c.t_lo + event_delay()) && event_at[c.t_lo + event_delay()] == c.queue;
          if (c.resolved() && held != MAYBE)
            exact_events++;
          if (c.admitted_known() && held == NO && !seen_event)
            fail($sformatf("no event in cycle %0d for queue %0d, which was empty when handle %0d was written",
                           c.t_lo + event_delay(), c.queue, c.packet.handle));
          if ((c.dropped_known() || held == YES) && seen_event)
            fail($sformatf("event in cycle %0d for queue %0d, which was not empty or got no copy (handle %0d)",
                           c.t_lo + event_delay(), c.queue, c.packet.handle));
        end
        event_order++;
        c = issued_at(event_order);
      end

      while (last_checks.size() > 0 && last_checks[0].request + 10 <= now) begin
        last_check_t check;
        int lo;
        int hi;
        check = last_checks.pop_front();
        count_at(check.queue, null, check.request + 5, lo, hi);
        if (lo == hi)
          exact_lasts++;
        else
          loose_lasts++;
        if (check.last && lo > 0)
          fail($sformatf("deq_rsp_last for the request of cycle %0d (queue %0d), but the queue held %0d copies at cycle %0d",
                         check.request, check.queue, lo, check.request + 5));
        if (!check.last && hi == 0)
          fail($sformatf("deq_rsp_last low for the request of cycle %0d (queue %0d), but the queue was empty at cycle %0d",
                         check.request, check.queue, check.request + 5));
      end

      for (int q = 0; q < NUM_QUEUES; q++) begin
        int lo;
        int hi;
        if (scheduled[q] || queues[q].copies.size() == 0 || queues[q].reported)
          continue;
        if (cleared_at[q] > now - 3)
          continue;
        count_at(q, null, now - 3, lo, hi);
        if (lo > 0) begin
          fail($sformatf("queue %0d held a descriptor at cycle %0d while the scheduler's set had no bit for it",
                         q, now - 3));
          queues[q].reported = 1;
        end
      end

      if ((now & 63) == 0)
        purge();
    endfunction

    function void purge();
      int stale[$];
      foreach (event_at[cycle])
        if (cycle < now - 400)
          stale.push_back(cycle);
      foreach (stale[i])
        event_at.delete(stale[i]);
      while (issued.size() > 0) begin
        copy_c d;
        d = issued[0];
        if (d.order >= decide_order || d.order >= event_order)
          break;
        if (!d.resolved() || d.t_hi > now - 300 || (d.seen && d.request > now - 300))
          break;
        if (!d.seen && d.admitted_known())
          break;
        if (!d.void_copy) begin
          if (d.admitted_known())
            purged_admitted++;
          else
            purged_dropped++;
        end
        void'(issued.pop_front());
        issue_base++;
      end
      for (int q = 0; q < NUM_QUEUES; q++)
        while (queues[q].copies.size() > 0 && queues[q].copies[0].order < issue_base)
          void'(queues[q].copies.pop_front());
    endfunction

    // counters at the end of traffic
    function void count_copies(output int admitted, output int dropped, output int open);
      admitted = purged_admitted;
      dropped = purged_dropped;
      open = 0;
      for (int i = 0; i < issued.size(); i++) begin
        if (issued[i].void_copy)
          continue;
        if (issued[i].admitted_known())
          admitted++;
        else if (issued[i].dropped_known())
          dropped++;
        else
          open++;
      end
    endfunction

    // after a full drain every copy still unseen was dropped
    function void close_all();
      for (int i = 0; i < issued.size(); i++) begin
        copy_c d;
        d = issued[i];
        if (d.void_copy || d.seen)
          continue;
        if (d.decision == ADMITTED && d.packet.alternatives > 1 && d.packet.choice == 0) begin
          fail($sformatf("handle %0d sent no copy of either the old or the new group entry", d.packet.handle));
          d.packet.choice = -1;
        end
        if (d.admitted_known()) begin
          if (!queues[d.queue].reported)
            fail($sformatf("handle %0d for queue %0d was admitted but never sent", d.packet.handle, d.queue));
          queues[d.queue].reported = 1;
          continue;
        end
        d.skipped = 1;
        if (d.decision == UNDECIDED)
          d.decision = DROPPED;
      end
      for (int h = 0; h < NUM_HANDLES; h++)
        if (live[h] != null)
          fail($sformatf("handle %0d was never returned", h));
    endfunction

    // count events with increment windows [first, last] that a register sampled in [lo, hi] may show
    function void log_bounds(ref window_t log[$], int lo, int hi, output int low, output int high);
      low = 0;
      high = 0;
      for (int i = 0; i < log.size(); i++) begin
        if (log[i].last <= lo)
          low++;
        if (log[i].first <= hi)
          high++;
      end
    endfunction

    function bit addr_valid_queue(int addr, int base);
      return addr >= base && addr < base + 4 * NUM_QUEUES;
    endfunction

    function bit writable(int addr);
      if (addr == CONTROL_ADDR || addr == ERROR_ADDR)
        return 1;
      if (addr >= PROFILE_BASE && addr < PROFILE_BASE + 8 * NUM_PROFILES)
        return 1;
      if (addr_valid_queue(addr, QUEUE_PROFILE_BASE))
        return 1;
      if (addr >= GROUP_BASE && addr < GROUP_BASE + 4 * NUM_GROUPS)
        return 1;
      return 0;
    endfunction

    function bit mapped(int addr);
      if (addr <= FREE_COUNT_ADDR)
        return 1;
      if (writable(addr))
        return 1;
      if (addr_valid_queue(addr, QUEUE_COUNT_BASE) || addr_valid_queue(addr, QUEUE_BYTES_BASE))
        return 1;
      return 0;
    endfunction

    function shadow_c shadow_of(int addr);
      if (addr == CONTROL_ADDR)
        return control;
      if (addr >= PROFILE_BASE && addr < PROFILE_BASE + 8 * NUM_PROFILES)
        return ((addr - PROFILE_BASE) & 4) ? byte_limit[(addr - PROFILE_BASE) >> 3] : desc_limit[(addr - PROFILE_BASE) >> 3];
      if (addr_valid_queue(addr, QUEUE_PROFILE_BASE))
        return queue_profile[(addr - QUEUE_PROFILE_BASE) >> 2];
      if (addr >= GROUP_BASE && addr < GROUP_BASE + 4 * NUM_GROUPS)
        return group[(addr - GROUP_BASE) >> 2];
      return null;
    endfunction

    function int unsigned field_mask(int addr);
      if (addr == CONTROL_ADDR)
        return 1;
      if (addr >= PROFILE_BASE && addr < PROFILE_BASE + 8 * NUM_PROFILES)
        return ((addr - PROFILE_BASE) & 4) ? 'h1FFFFFF : 'hFFF;
      if (addr_valid_queue(addr, QUEUE_PROFILE_BASE))
        return 7;
      return 'hFFFFFFFF;
    endfunction

    function bit [1:0] write_response(axi_op_c op);
      int addr;
      addr = op.addr & 'hFFFC;
      if (op.strobe != 4'hF || !mapped(addr))
        return SLVERR;
      return OKAY;
    endfunction

    // address handshake of a write: its effect may land from here to its response
    function void write_begin(axi_op_c op);
      int addr;
      shadow_c s;
      addr = op.addr & 'hFFFC;
      if (op.strobe != 4'hF)
        return;
      if (addr == ERROR_ADDR) begin
        for (int b = 0; b < 2; b++)
          if (op.data[b]) begin
            clear_lo[b] = now;
            clear_hi[b] = FAR;
          end
        return;
      end
      s = shadow_of(addr);
      if (s != null)
        s.begin_write(op.data & field_mask(addr), now);
    endfunction

    function void write_end(axi_op_c op);
      int addr;
      shadow_c s;
      addr = op.addr & 'hFFFC;
      if (op.strobe != 4'hF)
        return;
      if (addr == ERROR_ADDR) begin
        for (int b = 0; b < 2; b++)
          if (op.data[b])
            clear_hi[b] = now;
        return;
      end
      s = shadow_of(addr);
      if (s != null)
        s.end_write(now);
    endfunction

    function void write_abandon(axi_op_c op);
      int addr;
      shadow_c s;
      addr = op.addr & 'hFFFC;
      if (op.strobe != 4'hF || !op.address_done)
        return;
      s = shadow_of(addr);
      if (!op.data_done) begin
        if (s != null)
          s.revert();
        return;
      end
      if (addr == ERROR_ADDR) begin
        for (int b = 0; b < 2; b++)
          if (op.data[b])
            clear_hi[b] = FAR;
        return;
      end
      if (s != null)
        s.abandon();
    endfunction

    function void queue_window(int queue, bit bytes, int lo_cycle, int hi_cycle, output int low, output int high);
      low = FAR;
      high = 0;
      for (int x = lo_cycle; x <= hi_cycle; x++) begin
        int lo;
        int hi;
        lo = 0;
        hi = 0;
        for (int i = 0; i < queues[queue].copies.size(); i++) begin
          copy_c d;
          int amount;
          d = queues[queue].copies[i];
          amount = bytes ? d.length : 1;
          if (d.admitted_known() && d.t_hi < x - 1 && !(d.seen && d.request < x))
            lo += amount;
          if (!d.dropped_known() && d.t_lo <= x && !(d.seen && d.request + 6 < x))
            hi += amount;
        end
        if (lo < low)
          low = lo;
        if (hi > high)
          high = hi;
      end
    endfunction

    // read data judged against every value the register may have held while the read was open
    function void check_read(axi_op_c op);
      int addr;
      int lo;
      int hi;
      int low;
      int high;
      int unsigned value;
      bit [1:0] expected_resp;
      string name;

      addr = op.addr & 'hFFFC;
      value = op.rdata;
      lo = op.address_cycle - 2;
      hi = op.response_cycle + 2;
      expected_resp = mapped(addr) ? OKAY : SLVERR;
      name = $sformatf("read of 0x%04h", op.addr);
      if (op.resp != expected_resp) begin
        fail($sformatf("%s answered %0d, expected %0d", name, op.resp, expected_resp));
        return;
      end
      if (!mapped(addr)) begin
        if (value != 0)
          fail($sformatf("%s of an unmapped address returned 0x%08h", name, value));
        return;
      end
      if (addr == ID_ADDR) begin
        if (value != ID_VALUE)
          fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
      end else if (addr == STATUS_ADDR) begin
        int held_lo;
        int held_hi;
        if (value & ~('h0FFF0001))
          fail($sformatf("STATUS reads 0x%08h with unnamed bits set", value));
        if (hi < reset_end + 500 && value[0])
          fail("STATUS.INIT_DONE set before the copy-count memory can have been cleared");
        if (lo > ready_seen + 4 && !value[0])
          fail("STATUS.INIT_DONE clear after the ports became ready");
        held_lo = 0;
        held_hi = 0;
        for (int i = 0; i < issued.size(); i++) begin
          copy_c d;
          d = issued[i];
          if (d.admitted_known() && d.t_hi + 2 < lo && !(d.seen && d.request + 8 < hi))
            held_lo++;
          if (!d.dropped_known() && d.t_lo - 4 <= hi && !(d.seen && d.request < lo))
            held_hi++;
        end
        if (int'(value[27:16]) > NUM_SLOTS - held_lo || int'(value[27:16]) < NUM_SLOTS - held_hi)
          fail($sformatf("STATUS.FREE_SLOTS reads %0d, expected %0d to %0d", value[27:16],
                         NUM_SLOTS - held_hi, NUM_SLOTS - held_lo));
      end else if (addr == ERROR_ADDR) begin
        if (value & ~32'h3)
          fail($sformatf("ERROR reads 0x%08h with reserved or unnamed bits set", value));
        // a flag set after the last clearing write must read 1, and one cleared after the last event 0
        for (int b = 0; b < 2; b++) begin
          bit must_set;
          bit must_clear;
          must_set = flag_last[b] > -FAR && flag_last[b] + 40 < lo && clear_hi[b] < flag_last[b];
          must_clear = flag_last[b] == -FAR || (flag_last[b] + 40 < clear_lo[b] && clear_hi[b] < lo);
          if (must_set && !value[b])
            fail($sformatf("ERROR.%s clear after a queue number at or above NUM_QUEUES", b ? "BAD_REQUEST" : "BAD_QUEUE"));
          if (must_clear && value[b])
            fail($sformatf("ERROR.%s set with no queue number at or above NUM_QUEUES since it was cleared",
                           b ? "BAD_REQUEST" : "BAD_QUEUE"));
        end
      end else if (addr >= ENQ_COUNT_ADDR && addr <= FREE_COUNT_ADDR) begin
        int admitted;
        int dropped;
        int open;
        case (addr)
          ENQ_COUNT_ADDR: log_bounds(enq_log, lo, hi, low, high);
          DEQ_COUNT_ADDR: log_bounds(deq_log, lo, hi, low, high);
          EMPTY_COUNT_ADDR: log_bounds(empty_log, lo, hi, low, high);
          FREE_COUNT_ADDR: log_bounds(free_log, lo, hi, low, high);
          DISCARD_COUNT_ADDR: log_bounds(discard_log, lo, hi, low, high);
          default: begin
            low = purged_admitted;
            high = purged_admitted;
            if (addr == DROP_COUNT_ADDR) begin
              low = purged_dropped;
              high = purged_dropped;
            end
            for (int i = 0; i < issued.size(); i++) begin
              copy_c d;
              d = issued[i];
              if (d.void_copy)
                continue;
              if (addr == ADMIT_COUNT_ADDR) begin
                if (d.admitted_known() && d.t_hi + 3 <= lo)
                  low++;
                if (!d.dropped_known() && d.t_lo - 3 <= hi)
                  high++;
              end else begin
                if (d.dropped_known() && d.t_hi + 3 <= lo)
                  low++;
                if (!d.admitted_known() && d.t_lo - 3 <= hi)
                  high++;
              end
            end
          end
        endcase
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("%s (counter) gave %0d, expected %0d to %0d", name, value, low, high));
      end else if (addr_valid_queue(addr, QUEUE_COUNT_BASE) || addr_valid_queue(addr, QUEUE_BYTES_BASE)) begin
        bit bytes;
        int queue;
        bytes = addr >= QUEUE_BYTES_BASE;
        queue = (addr - (bytes ? QUEUE_BYTES_BASE : QUEUE_COUNT_BASE)) >> 2;
        queue_window(queue, bytes, lo, hi, low, high);
        if (value & ~(bytes ? 32'h1FFFFFF : 32'hFFF))
          fail($sformatf("%s has unnamed bits set: 0x%08h", name, value));
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("%s (queue %0d %s) gave %0d, expected %0d to %0d", name, queue,
                         bytes ? "bytes" : "count", value, low, high));
      end else begin
        shadow_c s;
        int unsigned first;
        int unsigned second;
        int count;
        s = shadow_of(addr);
        count = s.values(lo, hi, first, second);
        if (!s.possible(lo, hi, value))
          fail($sformatf("%s gave 0x%08h, expected 0x%08h%s", name, value, first,
                         (count >= 2) ? $sformatf(" or 0x%08h", second) : ""));
      end
    endfunction

    function void step_reads();
      while (read_checks.size() > 0 && read_checks[0].response_cycle + 12 <= now) begin
        axi_op_c op;
        op = read_checks.pop_front();
        check_read(op);
      end
    endfunction
  endclass

endpackage
