// =============================================================================
// pfc_dispatch_queue.sv
// Arrival queue with collapsing dispatch window
// =============================================================================

module pfc_dispatch_queue
  import pfc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              arrival_valid,
  input  logic [SLOT_W-1:0]                 arrival_slot,
  input  logic [PROG_W-1:0]                 arrival_prog,

  input  logic [DISPATCH_WINDOW-1:0]        ready,

  output logic [DISPATCH_WINDOW-1:0]        entry_valid,
  output logic [DISPATCH_WINDOW*SLOT_W-1:0] entry_slot,
  output logic [DISPATCH_WINDOW*PROG_W-1:0] entry_prog,
  output logic [SLOT_W:0]                   queued
);

  // The window holds the oldest packets, so the backlog never holds more
  // than the slots left over.
  localparam int BACKLOG_DEPTH   = NUM_SLOTS - DISPATCH_WINDOW;
  localparam int BACKLOG_INDEX_W = $clog2(BACKLOG_DEPTH);
  localparam int BACKLOG_COUNT_W = $clog2(BACKLOG_DEPTH + 1);

  localparam logic [BACKLOG_INDEX_W-1:0] BACKLOG_LAST = BACKLOG_INDEX_W'(BACKLOG_DEPTH - 1);

  // Window, oldest in entry 0
  logic [DISPATCH_WINDOW-1:0] window_valid_q;
  logic [SLOT_W-1:0]          window_slot_q [DISPATCH_WINDOW];
  logic [PROG_W-1:0]          window_prog_q [DISPATCH_WINDOW];

  // Backlog FIFO
  logic [SLOT_W-1:0]          backlog_slot_q [BACKLOG_DEPTH];
  logic [PROG_W-1:0]          backlog_prog_q [BACKLOG_DEPTH];
  logic [BACKLOG_INDEX_W-1:0] read_index_q;
  logic [BACKLOG_INDEX_W-1:0] write_index_q;
  logic [BACKLOG_COUNT_W-1:0] backlog_count_q;
  logic [SLOT_W:0]            queued_q;

  logic [DISPATCH_WINDOW-1:0] shift;
  logic [DISPATCH_WINDOW-1:0] kept_valid;
  logic [SLOT_W-1:0]          kept_slot [DISPATCH_WINDOW];
  logic [PROG_W-1:0]          kept_prog [DISPATCH_WINDOW];
  logic                       leaving;
  logic [DISPATCH_WINDOW:0]   open_entry;
  logic [DISPATCH_WINDOW-1:0] append_here;
  logic                       backlog_empty;
  logic                       window_room;
  logic                       take_backlog;
  logic                       take_arrival;
  logic                       push_backlog;
  logic [SLOT_W-1:0]          append_slot;
  logic [PROG_W-1:0]          append_prog;

  // The oldest ready entry leaves, and every entry above it moves down
  always_comb begin
    for (int j = 0; j < DISPATCH_WINDOW; j++) begin
      shift[j] = |(ready & ((DISPATCH_WINDOW'(2) << j) - 1'b1));
    end

    for (int j = 0; j < DISPATCH_WINDOW - 1; j++) begin
      kept_valid[j] = shift[j] ? window_valid_q[j+1] : window_valid_q[j];
      kept_slot[j]  = shift[j] ? window_slot_q[j+1]  : window_slot_q[j];
      kept_prog[j]  = shift[j] ? window_prog_q[j+1]  : window_prog_q[j];
    end
    kept_valid[DISPATCH_WINDOW-1] = window_valid_q[DISPATCH_WINDOW-1] & ~shift[DISPATCH_WINDOW-1];
    kept_slot[DISPATCH_WINDOW-1]  = window_slot_q[DISPATCH_WINDOW-1];
    kept_prog[DISPATCH_WINDOW-1]  = window_prog_q[DISPATCH_WINDOW-1];
  end

  // Refill from the backlog first. The free entry is found from the
  // registered valid bits and moved down by one when an entry leaves, to keep
  // the collapse off this path.
  always_comb begin
    leaving = |ready;

    open_entry[0] = ~window_valid_q[0];
    for (int j = 1; j < DISPATCH_WINDOW; j++) begin
      open_entry[j] = ~window_valid_q[j] & window_valid_q[j-1];
    end
    open_entry[DISPATCH_WINDOW] = window_valid_q[DISPATCH_WINDOW-1];

    for (int j = 0; j < DISPATCH_WINDOW; j++) begin
      append_here[j] = leaving ? open_entry[j+1] : open_entry[j];
    end

    backlog_empty = (backlog_count_q == '0);
    window_room   = ~window_valid_q[DISPATCH_WINDOW-1] | leaving;
    take_backlog  = window_room & ~backlog_empty;
    take_arrival  = window_room & backlog_empty & arrival_valid;
    push_backlog  = arrival_valid & ~take_arrival;

    append_slot = backlog_empty ? arrival_slot : backlog_slot_q[read_index_q];
    append_prog = backlog_empty ? arrival_prog : backlog_prog_q[read_index_q];
  end

  // Window registers
  always_ff @(posedge clk) begin
    for (int j = 0; j < DISPATCH_WINDOW; j++) begin
      if ((take_backlog || take_arrival) && append_here[j]) begin
        window_slot_q[j] <= append_slot;
        window_prog_q[j] <= append_prog;
      end else begin
        window_slot_q[j] <= kept_slot[j];
        window_prog_q[j] <= kept_prog[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= '0;
    end else begin
      window_valid_q <= kept_valid | (append_here & {DISPATCH_WINDOW{take_backlog | take_arrival}});
    end
  end

  // Every arrival is written at the write index, and the index moves only when
  // the packet stays in the backlog. This keeps the dispatch choice off the
  // write enables. The entry is free, because an arrival needs a free slot
  // and the backlog then holds fewer than its depth.
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      backlog_slot_q[write_index_q] <= arrival_slot;
      backlog_prog_q[write_index_q] <= arrival_prog;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q    <= '0;
      write_index_q   <= '0;
      backlog_count_q <= '0;
    end else begin
      if (take_backlog) begin
        read_index_q <= (read_index_q == BACKLOG_LAST) ? '0 : read_index_q + 1'b1;
      end

      if (push_backlog) begin
        write_index_q <= (write_index_q == BACKLOG_LAST) ? '0 : write_index_q + 1'b1;
      end

      if (push_backlog && !take_backlog) begin
        backlog_count_q <= backlog_count_q + 1'b1;
      end else if (take_backlog && !push_backlog) begin
        backlog_count_q <= backlog_count_q - 1'b1;
      end
    end
  end

  // Waiting packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else if (arrival_valid && !(|ready)) begin
      queued_q <= queued_q + 1'b1;
    end else if (!arrival_valid && (|ready)) begin
      queued_q <= queued_q - 1'b1;
    end
  end

  // Outputs
  always_comb begin
    for (int j = 0; j < DISPATCH_WINDOW; j++) begin
      entry_slot[j*SLOT_W +: SLOT_W] = window_slot_q[j];
      entry_prog[j*PROG_W +: PROG_W] = window_prog_q[j];
    end
  end

  assign entry_valid = window_valid_q;
  assign queued      = queued_q;

endmodule
