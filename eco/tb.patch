--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,7 +51,27 @@
 
 The bench is the requester, so it checks its own stimulus too. An immediate
 assertion fails a run that would end blocks out of load order (S1) or send a
-request for a block two loads ahead of the oldest one not ended.
+request for a block two loads ahead of the oldest one not ended. The only
+requests that pass it out of order are the ends that the ``order`` run marks
+as deliberate, and the assertion fails such a request in any other run.
+
+Every STATUS read that succeeds is checked for bit 21, the order error of
+release 1.1, in the register host itself. In every run but ``order`` the bit
+must be 0, and each run ends with one more STATUS read, so that runs which
+never read STATUS check it too. The ``order`` run watches the block that it
+ends out of order, in its buffer b. The bit must be 0 in a read acknowledged
+before that end could leave the head of the queue, which is before the end,
+the block's last word and its commit were all accepted or started. It must
+also be 0 in a read that shows b loading, or loaded and not ended. The bench
+knows when the links accepted the end and the last word, so it needs no
+STATUS read to find the first read that must show the bit. A read started
+after the last word was accepted that shows b ended, or free once the end was
+accepted too, must show 1. The ended bit may clear in the next cycle, so the
+two bits are never compared. From then on every read must show 1, through
+``reg_rst_n``, until ``rst_n``. After ``rst_n`` only a read that starts once
+``rst_n`` has been high for four ``reg_clk`` cycles is checked, because an
+earlier one may end with ``reg_err`` or return values sampled before the
+reset. That read must show 0, and each case makes one.
 
 Uncertain outcomes are accepted exactly as the interface specification allows
 them:
@@ -164,6 +184,27 @@
        read in the first ``reg_clk`` cycle after. Then ``rst_n`` for 32 ns in
        each of 14 ``reg_clk`` cycles of a crossing V-table write and of a
        crossing commit.
+   * - ``order``
+     - S1, R13, then as ``reset_main``
+     - Three ends in load order: with the other buffer loading, with it free,
+       and with the older block ended but not yet freed. The last of these
+       ends behind a d = 30 request, and requests of the next block in buffer
+       1 queue right behind its end, as ``buffers`` does for buffer 0. Then
+       four blocks ended ahead of the older block in the other buffer: by a
+       last request and by a release, with the older block committed and not,
+       twice in buffer 1 and twice in buffer 0. The buffer 0 cases first end a
+       block in load order while the older block is loaded. Each end is
+       accepted before its block is committed, and STATUS is read before and
+       after the commit, after ``reg_rst_n`` alone and after ``rst_n``. With
+       the older block committed, its requests run and both resets fall in its
+       traffic. Then three cases with a release or last request for buffer 0
+       that is meant for the next block there. It is sent while the earlier
+       block in buffer 0 is ended and holds twenty symbols behind the stalled
+       output, and STATUS shows buffer 0 ended and then free, with bit 21 at 0,
+       while it waits. With the block in buffer 1 released first the end is in
+       load order. With that block committed and left open, the end is out of
+       order once the next block loads and the request leaves the head, by a
+       release and by a last request. Then the whole ``reset_main`` sequence.
    * - ``reset_reg``
      - R4, R17
      - ``reg_rst_n`` for 32 ns under traffic during a crossing write, with a
@@ -186,6 +227,12 @@
 The target ``sim-random-start`` runs the three reset runs again with the
 design in two states from three random starting states.
 
+Release 1.1 adds ``order``, but sign-off allows twelve runs at most. The run
+list of the ECO's design description therefore has ``order`` in place of
+``reset_main``, and ``order`` runs the whole ``reset_main`` sequence after its
+own cases, so that no check is lost. Its own cases end with ``rst_n`` in
+mid-block anyway. ``+test=reset_main`` still selects the sequence alone.
+
 The host normally samples ``reg_ack`` on the rising edge and answers at the
 falling edge. The fast host samples it half a cycle after the block's edge and
 answers at once, as a host whose ``reg_req`` follows ``reg_ack`` within the
@@ -277,6 +324,102 @@
 assertion fired on a copy of the bench whose workload never ended its first
 block.
 
+Release 1.1
+-----------
+
+Seed 1 on the RTL with the patches of ``eco/``, with ``order`` in place of
+``reset_main``. Both simulators pass every run, and ``order`` also passes
+seeds 2 to 5 and random starts 1 to 3.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Result
+     - Verilator (s)
+     - Simulator (s)
+   * - ``workload``
+     - pass, 258.8 Gb/s
+     - 0.45
+     - 0.77
+   * - ``latency``
+     - pass, 31 cycles
+     - 0.51
+     - 0.60
+   * - ``config``
+     - pass
+     - 0.54
+     - 0.62
+   * - ``buffers``
+     - pass
+     - 0.65
+     - 0.66
+   * - ``commit``
+     - pass
+     - 0.66
+     - 0.47
+   * - ``stall``
+     - pass
+     - 0.41
+     - 0.58
+   * - ``vtab``
+     - pass
+     - 0.53
+     - 0.47
+   * - ``regs``
+     - pass
+     - 0.38
+     - 0.64
+   * - ``order``
+     - pass
+     - 0.59
+     - 0.55
+   * - ``reset_reg``
+     - pass
+     - 0.63
+     - 0.57
+   * - ``reset_both``
+     - pass
+     - 0.57
+     - 0.60
+   * - ``random``
+     - pass
+     - 0.61
+     - 0.53
+
+The Verilator times come from the sign-off bench check, which gives 5.2 s for
+the twelve runs together, against its limit of 40 s. They were taken with the
+three cases of a request sent for the next block in ``order``, on a loaded
+machine, so they are not comparable with the release 1.0 table.
+
+The bit 21 checks were seen to fail on broken copies of the patched RTL, and
+the release 1.0 bench passes all its runs on each of them.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - Broken flag
+     - Runs that fail
+   * - never set
+     - ``order``, at the first read that shows buffer 1 ended
+   * - also set on an end in load order (next-buffer term left out)
+     - ``workload``, ``config``, ``buffers``, ``order``, ``reset_reg``,
+       ``random``
+   * - also set when the older block is ended but not yet freed
+     - ``config``, ``buffers``, ``order``
+   * - judged when the end is accepted on the request link, not when it
+       leaves the head
+     - ``config``, ``order``, at the first in-order end of ``order``. The
+       cases of a request sent for the next block, run alone, fail at the
+       first read that shows buffer 0 free after the next block loaded and
+       was ended, since the end was judged while the other buffer was not
+       yet the next one.
+
+The earlier rule, which counted from a STATUS read that saw the buffer
+loaded, fails the correct RTL in those cases, at the reads that show buffer 0
+ended and then free while the request waits.
+
 Coverage
 ========
 
@@ -294,6 +437,9 @@
    * - now
      - 100% (899)
      - 100% (403)
+   * - release 1.1, with the ECO's patches
+     - 100% (904)
+     - 100% (406)
 
 The five branches that were missed were the ``test_mode`` side of the four
 reset selects in ``rqe_top`` and the wait in the register port for the
@@ -330,6 +476,22 @@
      - 28 of 30
      - 19 of 20
      - 7, 29, 90
+   * - release 1.1, default
+     - 30 of 30
+     - 18 of 20
+     - 96, 101
+   * - release 1.1, ``--seed 2``
+     - 28 of 30
+     - 19 of 20
+     - 8, 29, 90
+   * - release 1.1, ``--seed 3``, before buffer 1 in ``order``
+     - 28 of 30
+     - 20 of 20
+     - 10, 17
+   * - release 1.1, ``--seed 3``
+     - 29 of 30
+     - 20 of 20
+     - 10
 
 Survivor 30 of the first draw stuck bit 1 of v at 0 in one compare of the
 degree table. The V tables from ``vtab.hex`` never put v within a few units of
@@ -340,6 +502,17 @@
 Mutant 95 of the first row is the same change as 96, renumbered by the RTL
 change in between.
 
+On release 1.1 the default draw has no mutant in the order error logic. All
+three draws were run again with the cases of a request sent for the next
+block in ``order``, with the same counts and survivors.
+Mutant 5 of ``--seed 2`` inverts the buffer that the flag takes as the other
+one, and it is caught by the last STATUS read of ``random`` and by ``order``.
+Mutant 8 of ``--seed 2`` is the same change as mutant 7 of release 1.0.
+Survivor 17 of ``--seed 3`` let a request for buffer 1 leave the head while
+the buffer was ended and not yet freed, so it ran on the old block. Only
+``buffers`` queued a request right behind an end, and only in buffer 0, so
+``order`` now does it in buffer 1 and catches it.
+
 Surviving mutants
 -----------------
 
@@ -367,6 +540,12 @@
   never picked. The block then works with six slots. Data, order and latency
   are unchanged, and ``workload`` gives 257.2 Gb/s, above the 247 Gb/s target.
   Nothing at the pins gives the number of slots.
+* 10 (release 1.1, ``--seed 3``), the clock of the tag store gate of reorder
+  buffer entry 9 inverted. The entry then takes the ESI and slot of an
+  allocation at the falling edge of its cycle, half a cycle early. The only
+  reader within that half cycle is the rest position of the write grant,
+  when the buffer is empty and entry 9 is the head, and no slot can finish a
+  word before the grant is worked out again from the new entry.
 * 90 (``--seed 2``), the register port's main side leaving the V-table state
   without waiting for the tuple generator's ready. The access itself is still
   held until the generator takes it, one cycle later at most, so only the
@@ -385,7 +564,15 @@
   symbol in the output register may already have left the count. Requests
   between the queue head and the reorder buffer show in neither field, so the
   bench checks only that the two fields do not exceed the accepted requests.
-* The ended flags of STATUS are checked only when they must be 0. A buffer is
-  ended for too short a time to catch with a register read.
+* Outside the ``order`` run, the ended flags of STATUS are checked only when
+  they must be 0, because a buffer is ended for too short a time to catch
+  with a register read. The ``order`` run holds the output so that buffer 0
+  stays ended while it reads.
 * Every block, including one that is only released, is committed before its
   requests, because a release waits for the commit as well.
+* In the order error rule, a read is made after an acceptance when its
+  ``reg_req`` rose after the ``clk`` edge that took the transfer. It is made
+  before the offending end when its ``reg_ack`` was seen no later than the
+  last of the end's acceptance, the last word of its block and the start of
+  that block's commit, because a request leaves the head only once its buffer
+  is loaded and committed.
--- a/tb/rqe_tb.sv
+++ b/tb/rqe_tb.sv
@@ -105,6 +105,7 @@
     int words_loaded;
     longint load_start_cycle;
     longint loaded_cycle;
+    realtime loaded_time;
     bit committed;
     realtime commit_start;
     realtime first_out_time;
@@ -117,6 +118,7 @@
     int block;
     bit last;
     bit is_release;
+    bit out_of_order;
   } request_t;
 
   typedef struct {
@@ -157,6 +159,18 @@
   int epoch_base = 0;
   int ended_upto = 0;
 
+  // Expected STATUS bit 21. Every run but order keeps ORDER_CLEAR. ORDER_WATCH follows the
+  // block that the order run ends out of load order, until a read must show the bit, and
+  // ORDER_RESET waits after rst_n for the first read that must show it cleared.
+  typedef enum {ORDER_CLEAR, ORDER_WATCH, ORDER_SET, ORDER_RESET} order_expect_t;
+  order_expect_t order_expect = ORDER_CLEAR;
+  int order_buffer = 0;
+  int order_block = 0;
+  bit order_accepted = 1'b0;
+  realtime order_accept_time = 0;
+  int order_reads_set = 0;
+  realtime rst_high_since = 0;
+
   int sym_gap_pct = 0;
   int req_gap_pct = 0;
   int rep_ready_pct = 100;
@@ -502,6 +516,7 @@
       blocks[b].words_loaded = n;
       if (n == total) begin
         blocks[b].loaded_cycle = cycle;
+        blocks[b].loaded_time = $realtime;
         void'(sym_blocks.pop_front());
         active = 1'b0;
       end
@@ -516,6 +531,13 @@
       else fail($sformatf("bench: request for block %0d of an earlier reset", r.block));
     assert (rel >= ended_upto && rel <= ended_upto + 1)
       else fail($sformatf("bench: request for block %0d while block %0d is the oldest not ended", rel, ended_upto));
+
+    // Only the order run ends a block out of load order, and on purpose
+    if (r.out_of_order) begin
+      assert (test_name == "order" && (r.last || r.is_release) && rel == ended_upto + 1)
+        else fail($sformatf("bench: out-of-order end of block %0d outside the order run", rel));
+      return;
+    end
     if (r.last || r.is_release) begin
       assert (rel == ended_upto)
         else fail($sformatf("bench: block %0d ended before block %0d, out of load order", rel, ended_upto));
@@ -550,6 +572,10 @@
   function automatic void on_request(request_t r);
     expect_t e;
     requests_sent++;
+    if (r.out_of_order) begin
+      order_accepted = 1'b1;
+      order_accept_time = $realtime;
+    end
     if (r.is_release)
       return;
     e.esi = r.esi;
@@ -809,11 +835,77 @@
     reg_busy = 1'b0;
   endtask
 
+  // Edge events here, because Verilator runs a block on @(rst_n) as combinational logic
+  always @(posedge rst_n)
+    rst_high_since = $realtime;
+
+  always @(negedge rst_n)
+    rst_high_since = 1.0e12;
+
+  // STATUS bit 21 on every read that succeeds. While a block is watched, the bit must be 0 in
+  // a read acknowledged before the block's end could have left the head, and in one that shows
+  // its buffer loading or loaded and not ended. A read started after the block's last word was
+  // accepted that shows the buffer ended, or free once the end was accepted too, must show 1.
+  function automatic void check_order_bit(bit [31:0] status, realtime started, realtime acked);
+    bit [1:0] state;
+    bit ended;
+    bit loaded;
+    bit end_possible;
+    bit must_show;
+    realtime earliest_end;
+    case (order_expect)
+      ORDER_CLEAR: begin
+        if (status[21])
+          fail($sformatf("STATUS %h shows the order error with every block ended in load order", status));
+      end
+      ORDER_SET: begin
+        if (!status[21])
+          fail($sformatf("STATUS %h lost the order error before rst_n", status));
+        order_reads_set++;
+      end
+      ORDER_RESET: begin
+        // A read that starts sooner may still return values sampled before rst_n. The margin
+        // of 1 ps keeps a read that starts exactly on the fourth cycle from rounding out.
+        if (started > rst_high_since + 4.0 * REG_PERIOD_NS - 0.001) begin
+          if (status[21])
+            fail($sformatf("STATUS %h shows the order error after rst_n", status));
+          order_expect = ORDER_CLEAR;
+        end
+      end
+      default: begin
+        state = order_buffer == 0 ? status[1:0] : status[5:4];
+        ended = order_buffer == 0 ? status[3] : status[7];
+        loaded = blocks[order_block].loaded_cycle != 0;
+        earliest_end = blocks[order_block].loaded_time;
+        if (order_accept_time > earliest_end)
+          earliest_end = order_accept_time;
+        if (blocks[order_block].commit_start > earliest_end)
+          earliest_end = blocks[order_block].commit_start;
+        end_possible = order_accepted && loaded && blocks[order_block].committed && acked > earliest_end;
+        must_show = loaded && started > blocks[order_block].loaded_time
+                    && (ended || (state == 2'd0 && order_accepted && started > order_accept_time));
+        if (must_show && !status[21])
+          fail($sformatf("STATUS %h shows buffer %0d ended or free without the order error", status, order_buffer));
+        if (status[21] && !end_possible)
+          fail($sformatf("STATUS %h shows the order error before block %0d could be ended", status,
+                         order_block - epoch_base));
+        if (status[21] && !ended && state != 2'd0)
+          fail($sformatf("STATUS %h shows the order error before buffer %0d ended", status, order_buffer));
+        if (status[21]) begin
+          order_expect = ORDER_SET;
+          order_reads_set = 1;
+        end
+      end
+    endcase
+  endfunction
+
   task automatic reg_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit err, output bit done,
                             input bit locked = 1'b0);
     int epoch0;
     int waited;
+    realtime started;
+    realtime acked;
     if (!locked)
       reg_lock();
     epoch0 = reg_epoch;
@@ -826,6 +918,7 @@
     reg_we = we;
     reg_addr = addr;
     reg_wdata = wdata;
+    started = $realtime;
     waited = 0;
     forever begin
       reg_sample();
@@ -837,6 +930,7 @@
         break;
       if (reg_ack === 1'b1) begin
         done = 1'b1;
+        acked = $realtime;
         rdata = reg_rdata;
         err = reg_err;
         break;
@@ -868,6 +962,8 @@
         fail($sformatf("reg_rdata %h on a write or an error (addr %h)", rdata, addr));
       if (fast_host && reg_ack === 1'b0)
         fast_host_time = $realtime;
+      if (!we && !err && addr == ADDR_STATUS)
+        check_order_bit(rdata, started, acked);
     end
     if (!locked)
       reg_unlock();
@@ -1064,6 +1160,7 @@
     blk.words_loaded = 0;
     blk.load_start_cycle = 0;
     blk.loaded_cycle = 0;
+    blk.loaded_time = 0;
     blk.committed = 1'b0;
     blk.commit_start = 0;
     blk.first_out_time = 0;
@@ -1083,6 +1180,17 @@
     r.block = b;
     r.last = last;
     r.is_release = is_release;
+    r.out_of_order = 1'b0;
+    req_q.push_back(r);
+  endfunction
+
+  function automatic void send_out_of_order_end(int b, bit is_release);
+    request_t r;
+    r.esi = random_esi();
+    r.block = b;
+    r.last = 1'b1;
+    r.is_release = is_release;
+    r.out_of_order = 1'b1;
     req_q.push_back(r);
   endfunction
 
@@ -1186,6 +1294,9 @@
   // Resets
   task automatic main_reset_assert();
     rst_n = 1'b0;
+    if (order_expect != ORDER_CLEAR)
+      order_expect = ORDER_RESET;
+    order_accepted = 1'b0;
     main_epoch++;
     epoch_base = blocks.size();
     ended_upto = 0;
@@ -1880,6 +1991,10 @@
 
   task automatic run_reset_main();
     load_vtabs();
+    reset_main_sequence();
+  endtask
+
+  task automatic reset_main_sequence();
 
     // Mid-traffic at two phases, with transfers across the falling edge
     main_reset_in_traffic(0.3);
@@ -2219,6 +2334,321 @@
     wait_drained();
   endtask
 
+  // Commits with auto_commit off, retried while the buffer is still being freed
+  task automatic commit_block(int b);
+    bit accepted;
+    bit done;
+    for (int tries = 0; tries < 50; tries++) begin
+      try_commit(b, accepted, done);
+      if (accepted)
+        return;
+      repeat (4) @(posedge reg_clk);
+    end
+    fail($sformatf("COMMIT of block %0d never accepted", b - epoch_base));
+  endtask
+
+  task automatic wait_requests_taken();
+    while (req_q.size() != 0 || req_busy)
+      @(posedge clk);
+  endtask
+
+  // Reads STATUS until every buffer is free or loaded and the given ones are loaded
+  task automatic read_status_loaded(int first, int second, output bit [31:0] status);
+    for (int tries = 0; tries < 20; tries++) begin
+      read_status(status);
+      if (status[1:0] != 2'd1 && status[5:4] != 2'd1 && status[4 * first +: 2] == 2'd2 && status[4 * second +: 2] == 2'd2)
+        return;
+    end
+    fail($sformatf("STATUS %h: buffers %0d and %0d never shown loaded", status, first, second));
+  endtask
+
+  // Ends in load order: one while the other buffer still loads, one with the other free, and
+  // one while the older block is ended but not yet freed behind a request of 32 neighbors. That
+  // last block also ends behind such a request, with requests of the next block in buffer 1
+  // right after its end.
+  task automatic order_in_load_order();
+    int p;
+    int q;
+    int r_blk;
+    int s_blk;
+    int t_blk;
+    int u_blk;
+    bit [31:0] status;
+    p = new_block(cfg_kp10());
+    commit_block(p);
+    wait_loaded(p);
+    sym_gap_pct = 90;
+    q = new_block(cfg_kp101());
+    for (int r = 0; r < 6; r++)
+      send_req(p, random_esi(), r == 5);
+    wait_drained();
+    wait_cycles(20);
+    read_status(status);
+    if (blocks[q].loaded_cycle != 0 || status[5:4] != 2'd1)
+      fail($sformatf("bench: STATUS %h, block Q was not still loading when P ended", status));
+    if (status[1:0] != 2'd0)
+      fail($sformatf("STATUS %h: buffer 0 not freed after P ended", status));
+    sym_gap_pct = 0;
+    commit_block(q);
+    for (int r = 0; r < 4; r++)
+      send_req(q, random_esi(), r == 3);
+    wait_drained();
+    wait_cycles(20);
+    read_status(status);
+    if (status[8:0] != 9'h000)
+      fail($sformatf("STATUS %h after P and Q, expected both buffers free and buffer 0 next", status));
+
+    r_blk = new_block(cfg_l256());
+    s_blk = new_block(cfg_l256());
+    t_blk = new_block(cfg_kp10());
+    u_blk = new_block(cfg_kp20());
+    commit_block(r_blk);
+    commit_block(s_blk);
+    wait_loaded(s_blk);
+    read_status_loaded(0, 1, status);
+    send_req(r_blk, find_esi(cfg_l256(), 32, 32, 30, 30));
+    send_req(r_blk, 0, 1'b1, 1'b1);
+    send_req(s_blk, find_esi(cfg_l256(), 32, 32, 30, 30));
+    send_req(s_blk, 0, 1'b1, 1'b1);
+    for (int r = 0; r < 3; r++)
+      send_req(u_blk, random_esi());
+    send_req(t_blk, 0, 1'b1, 1'b1);
+    send_req(u_blk, random_esi(), 1'b1);
+    commit_block(t_blk);
+    commit_block(u_blk);
+    wait_drained();
+    wait_cycles(20);
+    read_status(status);
+    if (status[8:0] != 9'h000)
+      fail($sformatf("STATUS %h after R to U, expected both buffers free and buffer 0 next", status));
+    if (blocks[s_blk].outputs != 1 || blocks[u_blk].outputs != 4)
+      fail("bench: symbol counts of S and U are off");
+  endtask
+
+  // Watch the end of block b, which the order run sends out of load order
+  function automatic void order_watch(int b);
+    order_expect = ORDER_WATCH;
+    order_buffer = blocks[b].buffer;
+    order_block = b;
+    order_accepted = 1'b0;
+  endfunction
+
+  // The first read that shows the buffer ended or free must show the bit
+  task automatic order_wait_set();
+    bit [31:0] status;
+    int reads;
+    reads = 0;
+    while (order_expect != ORDER_SET && reads < 20) begin
+      read_status(status);
+      reads++;
+    end
+    if (order_expect != ORDER_SET)
+      fail($sformatf("STATUS %h: no read showed buffer %0d ended or free", status, order_buffer));
+  endtask
+
+  // After an out-of-order end: the next block waits, both resets fall, and rst_n clears the bit
+  task automatic order_after_set(int older, bit older_committed, string what);
+    int waiting;
+    bit [31:0] status;
+
+    // The block after them waits for the older block's buffer
+    waiting = new_block(blocks[older].cfg);
+    wait_cycles(200);
+    if (blocks[waiting].words_loaded != 0)
+      fail("a block loaded into the buffer that the older block holds");
+    for (int n = 0; n < 3; n++)
+      read_status(status);
+
+    // A committed older block still runs, so both resets then fall in its traffic
+    if (older_committed) begin
+      rep_ready_pct = 60;
+      for (int r = 0; r < 30; r++)
+        send_req(older, random_esi());
+      while (blocks[older].outputs < 3)
+        @(posedge clk);
+    end
+
+    // reg_rst_n alone keeps the bit
+    reg_lock();
+    reg_reset_assert();
+    #(RESET_NS);
+    reg_rst_n = 1'b1;
+    reg_unlock();
+    read_status(status);
+    if (order_reads_set < 5)
+      fail($sformatf("only %0d STATUS reads checked the order error before rst_n", order_reads_set));
+    $display("order: buffer %0d ended by %s ahead of the %s older block, bit 21 on %0d reads", order_buffer, what,
+             older_committed ? "committed" : "uncommitted", order_reads_set);
+
+    // rst_n clears it. A read that starts within four reg_clk cycles of the rise may end with
+    // reg_err or show the old value, so only a later one counts.
+    if (older_committed && expq.size() == 0)
+      fail("bench: the older block's traffic ended before rst_n");
+    reg_lock();
+    main_reset_assert();
+    #(RESET_NS);
+    main_reset_release();
+    check_status_after_main_reset();
+    reg_unlock();
+    wait_until(rst_high_since + 4.0 * REG_PERIOD_NS);
+    read_status(status);
+    if (order_expect != ORDER_CLEAR)
+      fail($sformatf("no STATUS read after rst_n checked that the order error cleared (rst_n high since %0t)",
+                     rst_high_since));
+    rep_ready_pct = 100;
+    wait_cycles(20);
+  endtask
+
+  // One block ended ahead of the older block in the other buffer, then rst_n. With lead set, a
+  // block first goes through buffer 0 and ends in load order while the older block is loaded, so
+  // the offending block is the next one in buffer 0.
+  task automatic order_case(bit by_release, bit older_committed, bit lead);
+    int older;
+    int newer;
+    bit [31:0] status;
+    cfg_t c;
+    c = cfg_kp10();
+    if (lead) begin
+      int first;
+      first = new_block(c);
+      older = new_block(c);
+      commit_block(first);
+      if (older_committed)
+        commit_block(older);
+      wait_loaded(older);
+      read_status_loaded(0, 1, status);
+      for (int r = 0; r < 4; r++)
+        send_req(first, random_esi(), r == 3);
+      wait_drained();
+      newer = new_block(c);
+    end else begin
+      older = new_block(c);
+      newer = new_block(c);
+      if (older_committed)
+        commit_block(older);
+    end
+    wait_loaded(newer);
+    read_status_loaded(0, 1, status);
+    if (status[8] != blocks[older].buffer[0])
+      fail($sformatf("STATUS %h: the next block should load into buffer %0d", status, blocks[older].buffer));
+
+    // The newer block's end is accepted before its commit, so it waits at the head
+    order_watch(newer);
+    read_status(status);
+    if (!by_release)
+      for (int r = 0; r < 2; r++)
+        send_req(newer, random_esi());
+    send_out_of_order_end(newer, by_release);
+    wait_requests_taken();
+    wait_cycles(20);
+    read_status(status);
+    commit_block(newer);
+    order_wait_set();
+    wait_drained();
+    order_after_set(older, older_committed, by_release ? "a release" : "a last request");
+  endtask
+
+  // Reads STATUS until buffer 0 shows the given state and ended flag
+  task automatic read_status_buffer0(bit [1:0] state, bit ended, string what);
+    bit [31:0] status;
+    for (int tries = 0; tries < 20; tries++) begin
+      read_status(status);
+      if (status[1:0] == state && status[3] == ended)
+        return;
+    end
+    fail($sformatf("STATUS %h: buffer 0 never shown %s", status, what));
+  endtask
+
+  // A release or last request for buffer 0 meant for the next block there, sent while the
+  // earlier block in buffer 0 is ended and its symbols are held at the output. Reads that show
+  // buffer 0 ended and then free come before the request can leave the head. With in_order set
+  // the block in buffer 1 is released first. Otherwise it stays loaded and committed, so the end
+  // is out of order once the next block loads and the request leaves the head.
+  task automatic order_next_block(bit by_release, bit in_order);
+    int earlier;
+    int older;
+    int next;
+    bit [31:0] status;
+    cfg_t c;
+    c = cfg_kp10();
+    earlier = new_block(c);
+    older = new_block(c);
+    commit_block(earlier);
+    commit_block(older);
+    wait_loaded(older);
+    read_status_loaded(0, 1, status);
+
+    // The earlier block ends in load order by a release. Its twenty symbols fill the reorder
+    // buffer with the output held, so the last ones stay outstanding and buffer 0 stays ended.
+    rep_stall = 1'b1;
+    for (int r = 0; r < 20; r++)
+      send_req(earlier, random_esi());
+    send_req(earlier, 0, 1'b1, 1'b1);
+    read_status_buffer0(2'd2, 1'b1, "ended with symbols held");
+    if (in_order)
+      send_req(older, 0, 1'b1, 1'b1);
+
+    // The next block's load is held back, so that buffer 0 shows free before it loads
+    sym_gap_pct = 100;
+    next = new_block(c);
+    if (!in_order)
+      order_watch(next);
+    if (!by_release)
+      for (int r = 0; r < 2; r++)
+        send_req(next, random_esi());
+    if (in_order)
+      send_req(next, random_esi(), 1'b1, by_release);
+    else
+      send_out_of_order_end(next, by_release);
+    wait_requests_taken();
+    for (int n = 0; n < 3; n++)
+      read_status_buffer0(2'd2, 1'b1, "ended while the request waits");
+
+    // The earlier block drains and frees buffer 0, then the next block loads
+    rep_stall = 1'b0;
+    while (blocks[earlier].outputs < 20)
+      @(posedge clk);
+    read_status_buffer0(2'd0, 1'b0, "free after the earlier block drained");
+    read_status(status);
+    sym_gap_pct = 0;
+    wait_loaded(next);
+    read_status_buffer0(2'd2, 1'b0, "loaded with the next block");
+    commit_block(next);
+
+    if (in_order) begin
+      for (int n = 0; n < 3; n++)
+        read_status(status);
+      wait_drained();
+      wait_cycles(20);
+      read_status(status);
+      if (status[8:0] != 9'h100)
+        fail($sformatf("STATUS %h after the next block in buffer 0, expected both buffers free and buffer 1 next", status));
+      return;
+    end
+    order_wait_set();
+    wait_drained();
+    order_after_set(older, 1'b1, by_release ? "a release sent for the next block" : "a last request sent for the next block");
+  endtask
+
+  task automatic run_order();
+    load_vtabs();
+    auto_commit = 1'b0;
+    order_in_load_order();
+    order_case(1'b0, 1'b1, 1'b0);
+    order_case(1'b1, 1'b0, 1'b0);
+    order_case(1'b0, 1'b0, 1'b1);
+    order_case(1'b1, 1'b1, 1'b1);
+    order_next_block(1'b1, 1'b0);
+    order_next_block(1'b0, 1'b0);
+    order_next_block(1'b1, 1'b1);
+    auto_commit = 1'b1;
+    small_block_check(6);
+    $display("order: six out-of-order ends, each cleared by rst_n, at %0t", $realtime);
+
+    // The reset_main run, whose run-list entry this run takes over
+    reset_main_sequence();
+  endtask
+
   task automatic run_random();
     cfg_t table_cfg [$];
     int prev;
@@ -2316,6 +2746,7 @@
       "vtab": run_vtab();
       "regs": run_regs();
       "reset_main": run_reset_main();
+      "order": run_order();
       "reset_reg": run_reset_reg();
       "reset_both": run_reset_both();
       "random": run_random();
@@ -2323,6 +2754,12 @@
     endcase
     wait_drained();
     wait_cycles(60);
+
+    // A last STATUS read, so that runs which never read it still check bit 21
+    begin
+      bit [31:0] status;
+      read_status(status);
+    end
     finish_bench();
   end
 
