// ============================================================================
// ring_master.sv : register ring master and ring port checks
// ============================================================================

module ring_master (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        judge,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_in_ready,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data,
  output logic        ring_out_ready
);

  // --------------------------------------------------------------------------
  // Flits and register map
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_IDLE     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [10:0] RB_SELECT = 11'h040;
  localparam logic [10:0] RB_DATA   = 11'h041;
  localparam logic [10:0] RB_STATUS = 11'h042;
  localparam logic [10:0] COUNTERS  = 11'h080;
  localparam int          COUNTER_COUNT = 9;

  localparam int STATUS_ACCEPTED = 0;
  localparam int STATUS_BUSY     = 1;
  localparam int STATUS_REJECTED = 2;
  localparam int STATUS_LOST     = -1;

  localparam int ANSWER_TIMEOUT = 1000;
  localparam int RELEASE_TAKE   = 1;    // edge after release that takes a held flit
  localparam int RESET_ACTS     = 2;
  localparam int RESET_RELEASE  = 4;

  function automatic logic [47:0] flit(input logic [1:0] op, input logic [2:0] hops,
                                       input logic [10:0] addr, input logic [31:0] data);
    return {op, hops, addr, data};
  endfunction

  function automatic bit writable(input logic [10:0] addr);
    return addr <= RB_SELECT;
  endfunction

  function automatic bit listed_read(input logic [10:0] addr);
    return addr == RB_DATA || addr == RB_STATUS
        || (addr >= COUNTERS && addr < COUNTERS + 11'(COUNTER_COUNT));
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef struct {
    logic [47:0] flit;
    int          tag;
  } request_t;

  request_t    send_queue [$];
  request_t    taken      [$];
  request_t    offer;
  bit          offering;

  int          state  [int];
  logic [31:0] answer [int];
  int          answer_cycle [int];
  int          next_tag;

  int          ring_cycle;
  int          edges_high;
  int          low_edges;
  int          lost_flits;
  int          release_cycle;
  bit          release_pending;
  int          in_gap_pct;
  int          out_stall_pct;
  int          gap;
  int          out_stall;

  logic        sampled_in_ready;
  logic        sampled_out_valid;
  logic [47:0] sampled_out_data;
  logic [47:0] out_last;
  bit          out_waiting;
  logic [47:0] out_waiting_data;

  int          errors;
  int          timeouts;
  string       first_error;
  int          flits_sent;
  int          flits_received;
  int          busy_answers;
  int          last_select;
  int          writes_accepted;   // since the ring reset

  initial begin
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    ring_out_ready  = 1'b1;
    offering        = 1'b0;
    next_tag        = 0;
    ring_cycle      = 0;
    edges_high      = 0;
    low_edges       = 0;
    lost_flits      = 0;
    release_pending = 1'b0;
    in_gap_pct      = 0;
    out_stall_pct   = 0;
    gap             = 0;
    out_stall       = 0;
    out_last        = '0;
    out_waiting     = 1'b0;
    errors          = 0;
    timeouts        = 0;
    first_error     = "";
    flits_sent      = 0;
    flits_received  = 0;
    busy_answers    = 0;
    last_select     = -1;
    writes_accepted = 0;
  end

  task automatic fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 20) $display("ERROR %0t ring cycle %0d: %s", $time, ring_cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Port sampling
  // --------------------------------------------------------------------------

  // Outputs are taken at the falling edge, where they are settled for the
  // next rising edge whatever the order of the design's own processes.
  always @(negedge clk_ring) begin
    sampled_in_ready  = ring_in_ready;
    sampled_out_valid = ring_out_valid;
    sampled_out_data  = ring_out_data;
  end

  // Where the reset acts, flits taken and not yet answered lose their
  // answers and the write FIFO starts again from its first entry.
  task automatic reset_acts();
    foreach (taken[i]) begin
      if (taken[i].tag >= 0) state[taken[i].tag] = 2;
    end
    taken.delete();
    out_waiting     = 1'b0;
    out_last        = '0;
    writes_accepted = 0;
  endtask

  // --------------------------------------------------------------------------
  // Answer checks
  // --------------------------------------------------------------------------

  task automatic receive(input logic [47:0] got);
    request_t    request;
    logic [47:0] expected;
    logic [1:0]  op;
    logic [2:0]  hops;
    logic [10:0] addr;
    logic [31:0] data;

    flits_received++;
    if (taken.size() == 0) begin
      fail($sformatf("ring_out sent %h with no flit outstanding", got));
      return;
    end
    request = taken.pop_front();
    {op, hops, addr, data} = request.flit;

    if (op == OP_RESPONSE) begin
      if (got !== request.flit) fail($sformatf("response flit %h passed as %h", request.flit, got));
    end else if (hops != 0) begin
      expected = flit(op, hops - 3'd1, addr, data);
      if (got !== expected) fail($sformatf("flit %h forwarded as %h, expected %h", request.flit, got, expected));
    end else begin
      if (got[47:46] !== OP_RESPONSE || got[45:43] !== 3'd0 || got[42:32] !== addr)
        fail($sformatf("flit %h answered with header %h, expected op 3, hops 0, addr %h",
                       request.flit, got[47:32], addr));
      if (op == OP_WRITE) begin
        if (writable(addr)) begin
          if (got[31:0] !== STATUS_ACCEPTED && got[31:0] !== STATUS_BUSY)
            fail($sformatf("write of %h answered with status %h", addr, got[31:0]));
          if (got[31:0] === STATUS_BUSY) busy_answers++;
          if (got[31:0] === STATUS_ACCEPTED) writes_accepted++;
        end else if (got[31:0] !== STATUS_REJECTED) begin
          fail($sformatf("write of read-only %h answered with status %h, expected 2", addr, got[31:0]));
        end
      end else if (!listed_read(addr)) begin
        if (got[31:0] !== 32'd0) fail($sformatf("read of unlisted %h returned %h", addr, got[31:0]));
      end else if (addr == RB_DATA) begin
        if (got[31:28] !== 4'd0) fail($sformatf("RB_DATA bits 31:28 set: %h", got[31:0]));
      end else if (addr == RB_STATUS) begin
        if (got[30:6] !== '0) fail($sformatf("RB_STATUS bits 30:6 set: %h", got[31:0]));
      end else if (got[31:16] !== 16'd0) begin
        fail($sformatf("counter %h bits 31:16 set: %h", addr, got[31:0]));
      end
      // read-back data and entry number mean something only with the valid bit
      if ($isunknown(got[47:32])
          || (addr == RB_STATUS && ($isunknown(got[31]) || (got[31] === 1'b1 && $isunknown(got[5:0]))))
          || (addr != RB_DATA && addr != RB_STATUS && $isunknown(got[31:0])))
        fail($sformatf("answer to %h has unknown bits: %h", request.flit, got));
    end

    if (request.tag >= 0) begin
      state[request.tag]        = 1;
      answer[request.tag]       = got[31:0];
      answer_cycle[request.tag] = ring_cycle;
    end
  endtask

  // --------------------------------------------------------------------------
  // Port process
  // --------------------------------------------------------------------------

  always @(posedge clk_ring) begin
    bit window;
    bit lost;

    ring_cycle++;

    // reset synchronizer edges
    if (!rst_ring_n) begin
      low_edges++;
      edges_high = 0;
    end else begin
      low_edges = 0;
      if (edges_high <= RESET_RELEASE) edges_high++;
    end
    lost   = !rst_ring_n && low_edges <= RESET_ACTS;
    window = rst_ring_n ? edges_high <= RESET_RELEASE : !lost;

    if (judge) begin
      if (window) begin
        if (sampled_in_ready !== 1'b0) fail("ring_in_ready not low during the ring reset");
        if (sampled_out_valid !== 1'b0) fail("ring_out_valid not low during the ring reset");
      end else begin
        if ($isunknown({sampled_in_ready, sampled_out_valid}))
          fail("ring_in_ready or ring_out_valid unknown");

        // output hold rules
        if (out_waiting && (sampled_out_valid !== 1'b1 || sampled_out_data !== out_waiting_data))
          fail($sformatf("ring_out flit %h withdrawn or changed before it was taken", out_waiting_data));
        if (sampled_out_valid === 1'b0 && sampled_out_data !== out_last)
          fail($sformatf("ring_out_data %h while idle, last flit sent %h", sampled_out_data, out_last));

        // flit taken; one taken before the reset acts is lost and offered
        // again after release
        if (ring_in_valid && sampled_in_ready === 1'b1) begin
          if (lost) begin
            lost_flits++;
          end else begin
            if (offer.flit[47:46] != OP_IDLE) taken.push_back(offer);
            offering = 1'b0;
            flits_sent++;
            release_pending = 1'b0;
          end
        end

        // flit received
        if (sampled_out_valid === 1'b1 && ring_out_ready) begin
          receive(sampled_out_data);
          out_last = sampled_out_data;
        end
        out_waiting      = sampled_out_valid === 1'b1 && !ring_out_ready;
        out_waiting_data = sampled_out_data;

        if (release_pending && ring_cycle >= release_cycle + RELEASE_TAKE) begin
          fail($sformatf("flit offered through the ring reset not taken at edge %0d after release",
                         RELEASE_TAKE));
          release_pending = 1'b0;
        end
      end
    end

    // reset acting and released
    if (!rst_ring_n && low_edges == RESET_ACTS) reset_acts();
    if (rst_ring_n && edges_high == RESET_RELEASE) begin
      release_cycle   = ring_cycle;
      release_pending = offering;
    end

    // next flit
    if (!offering && send_queue.size() > 0) begin
      if (gap > 0) begin
        gap--;
      end else if ($urandom_range(99) < in_gap_pct) begin
        gap = $urandom_range(6);
      end else begin
        offer    = send_queue.pop_front();
        offering = 1'b1;
      end
    end
    ring_in_valid <= offering;
    ring_in_data  <= offering ? offer.flit : 48'({$urandom, $urandom});

    // downstream stalls
    if (out_stall > 0) begin
      out_stall--;
    end else if ($urandom_range(99) < out_stall_pct) begin
      out_stall = $urandom_range(1, 5);
    end
    ring_out_ready <= out_stall == 0;
  end

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------

  function automatic int post(input logic [47:0] value);
    request_t request;
    request.flit = value;
    request.tag  = value[47:46] == OP_IDLE ? -1 : next_tag;
    if (request.tag >= 0) begin
      state[request.tag] = 0;
      next_tag++;
    end
    send_queue.push_back(request);
    return request.tag;
  endfunction

  // Status: the write status, the read's 0, or STATUS_LOST after a ring reset.
  task automatic collect(input int tag, output int status, output logic [31:0] data);
    int cycle_at;
    collect_timed(tag, status, data, cycle_at);
  endtask

  task automatic collect_timed(input int tag, output int status, output logic [31:0] data,
                               output int cycle_at);
    int waited = 0;
    while (state[tag] == 0 && waited < ANSWER_TIMEOUT) begin
      @(posedge clk_ring);
      waited++;
    end
    data     = '0;
    cycle_at = ring_cycle;
    if (state[tag] == 0) begin
      fail($sformatf("no answer to transaction %0d after %0d ring cycles", tag, waited));
      timeouts++;
      status = STATUS_LOST;
    end else if (state[tag] == 2) begin
      status = STATUS_LOST;
    end else begin
      data     = answer[tag];
      status   = int'(data);
      cycle_at = answer_cycle[tag];
    end
    state.delete(tag);
    answer.delete(tag);
    answer_cycle.delete(tag);
  endtask

  task automatic write(input logic [10:0] addr, input logic [31:0] data, output int status);
    int          tag;
    logic [31:0] value;
    tag = post(flit(OP_WRITE, 3'd0, addr, data));
    collect(tag, status, value);
  endtask

  task automatic write_retry(input logic [10:0] addr, input logic [31:0] data);
    int status;
    int tries = 0;
    do begin
      write(addr, data, status);
      tries++;
    end while (status != STATUS_ACCEPTED && tries < 1000);
    if (status != STATUS_ACCEPTED) fail($sformatf("write of %h never accepted", addr));
  endtask

  task automatic read(input logic [10:0] addr, output logic [31:0] data, output bit ok);
    int tag;
    int status;
    int tries = 0;
    do begin
      tag = post(flit(OP_READ, 3'd0, addr, $urandom));
      collect(tag, status, data);
      tries++;
    end while (status == STATUS_LOST && tries < 100);
    ok = status != STATUS_LOST;
  endtask

  // Sixty-four writes in flight together, the busy ones sent again.
  task automatic load_table(input logic [27:0] entries [64], input bit noisy);
    int          tag    [64];
    bit          done   [64];
    int          status;
    logic [31:0] value;
    int          left;
    int          rounds = 0;

    foreach (done[i]) done[i] = 1'b0;
    do begin
      for (int i = 0; i < 64; i++) begin
        if (!done[i]) tag[i] = post(flit(OP_WRITE, 3'd0, 11'(i),
                                         {noisy ? 4'($urandom) : 4'd0, entries[i]}));
      end
      left = 0;
      for (int i = 0; i < 64; i++) begin
        if (!done[i]) begin
          collect(tag[i], status, value);
          if (status == STATUS_ACCEPTED) done[i] = 1'b1;
          else left++;
        end
      end
      rounds++;
    end while (left > 0 && rounds < 200);
    if (left > 0) fail($sformatf("table load left %0d entries unaccepted", left));
  endtask

  // Two-step read-back: select, then poll the status until it names the entry.
  // Until the select is performed the status may still name an earlier entry.
  task automatic read_back(input int entry, output logic [27:0] value);
    int previous = last_select;
    write_retry(RB_SELECT, ($urandom & 32'hffff_ffc0) | 32'(entry));
    last_select = entry;
    poll_back(entry, previous, previous, value);
  endtask

  // A negative earlier entry allows any.
  task automatic poll_back(input int entry, input int earlier, input int other,
                           output logic [27:0] value);
    int          status_tag;
    int          data_tag;
    int          status;
    int          data_status;
    logic [31:0] rb_status;
    logic [31:0] rb_data;
    int          polls = 0;
    bit          found = 1'b0;

    value = '0;
    while (!found && polls < 200) begin
      status_tag = post(flit(OP_READ, 3'd0, RB_STATUS, $urandom));
      data_tag   = post(flit(OP_READ, 3'd0, RB_DATA, $urandom));
      collect(status_tag, status, rb_status);
      collect(data_tag, data_status, rb_data);
      polls++;
      if (status == STATUS_LOST || data_status == STATUS_LOST || !rb_status[31]) continue;
      if (rb_status[5:0] == 6'(entry)) begin
        found = 1'b1;
        value = rb_data[27:0];
      end else if (earlier >= 0 && rb_status[5:0] != 6'(earlier) && rb_status[5:0] != 6'(other)) begin
        fail($sformatf("read-back of entry %0d shows entry %0d valid, earlier selects %0d and %0d",
                       entry, rb_status[5:0], earlier, other));
      end
    end
    if (!found) fail($sformatf("read-back of entry %0d never became valid", entry));
  endtask

endmodule
