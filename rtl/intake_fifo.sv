// Asynchronous header FIFO from link_clk to core_clk with credit return.
// Entries are flops written through one clock gate each. The core side
// copies the entry at its read pointer into an output register once the
// synchronized write pointer shows it, and refills that register from the
// next entry in the cycle of a pop when the next one is shown too. Both pointers count over the middle 2*FIFO_DEPTH codes of a
// reflected Gray sequence, so the wrap also changes one bit at any depth. The
// link side returns a credit for each entry that the synchronized read pointer
// has passed. The slot-A arbiter keeps its own copy of read_valid from the two
// shown flags.
module intake_fifo #(
  parameter int FIFO_DEPTH = 16,
  parameter int WIDTH = 23
) (
  input  logic             link_clk,
  input  logic             link_reset_n,
  input  logic             core_clk,
  input  logic             core_link_reset_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             credit,

  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  output logic             read_head_shown,
  output logic             read_next_shown
);

  localparam int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH);
  localparam int INDEX_WIDTH = $clog2(FIFO_DEPTH);
  localparam int FIRST_CODE = 2 ** (POINTER_WIDTH - 1) - FIFO_DEPTH;
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(FIFO_DEPTH - 1);

  // A pointer is held as a lap bit and an entry index. Its code is
  // FIRST_CODE + lap * FIFO_DEPTH + index in reflected Gray. Since
  // FIRST_CODE + FIFO_DEPTH is the code space's half, the code's top bit is
  // the lap bit. The write side's Gray register holds only the bits below
  // it and the lap flop sends the top bit, since synthesis merged the two
  // equal flops under either name. The read side loads its Gray register from
  // read_gray_next, so that register keeps all its bits.
  function automatic logic [POINTER_WIDTH-1:0] pointer_gray(
    input logic                   lap,
    input logic [INDEX_WIDTH-1:0] index
  );
    logic [POINTER_WIDTH-1:0] binary;
    binary = POINTER_WIDTH'(FIRST_CODE) + (lap ? POINTER_WIDTH'(FIFO_DEPTH) : '0) + POINTER_WIDTH'(index);
    return binary ^ (binary >> 1);
  endfunction

  localparam logic [POINTER_WIDTH-1:0] START_GRAY = pointer_gray(1'b0, '0);
  localparam logic [POINTER_WIDTH-1:0] SECOND_GRAY = pointer_gray(1'b0, INDEX_WIDTH'(1));

  // Link side: write pointer
  logic [INDEX_WIDTH-1:0]   write_index;
  logic                     write_lap;
  logic [POINTER_WIDTH-2:0] write_gray;
  logic [INDEX_WIDTH-1:0]   write_index_next;
  logic                     write_lap_next;
  logic [POINTER_WIDTH-1:0] write_code_next;

  always_comb begin
    write_index_next = write_index + 1'b1;
    write_lap_next = write_lap;
    if (write_index == LAST_INDEX) begin
      write_index_next = '0;
      write_lap_next = !write_lap;
    end
    write_code_next = pointer_gray(write_lap_next, write_index_next);
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
      write_gray <= START_GRAY[POINTER_WIDTH-2:0];
    end else if (write_valid) begin
      write_index <= write_index_next;
      write_lap <= write_lap_next;
      write_gray <= write_code_next[POINTER_WIDTH-2:0];
    end
  end

  // Storage, one gated clock per entry
  logic [WIDTH-1:0] storage [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    clock_gate u_gate (
      .clk(link_clk),
      .enable(write_valid && write_index == INDEX_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_data;
    end

    assign storage[i] = entry_word;
  end

  // Core side: read pointer and write pointer synchronizer
  logic [INDEX_WIDTH-1:0]   read_index;
  logic                     read_lap;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [INDEX_WIDTH-1:0]   read_index_next;
  logic                     read_lap_next;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [INDEX_WIDTH-1:0]   read_index_after;
  logic                     read_lap_after;
  logic [POINTER_WIDTH-1:0] write_gray_core;
  logic                     pop;
  logic                     head_shown;
  logic                     next_shown;
  logic                     head_load;

  sync_2ff #(
    .WIDTH(POINTER_WIDTH),
    .RESET_VALUE(START_GRAY)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .reset_n(core_link_reset_n),
    .data_in({write_lap, write_gray}),
    .data_out(write_gray_core)
  );

  always_comb begin
    read_index_next = read_index + 1'b1;
    read_lap_next = read_lap;
    if (read_index == LAST_INDEX) begin
      read_index_next = '0;
      read_lap_next = !read_lap;
    end
    read_index_after = read_index_next + 1'b1;
    read_lap_after = read_lap_next;
    if (read_index_next == LAST_INDEX) begin
      read_index_after = '0;
      read_lap_after = !read_lap_next;
    end
  end

  // read_gray_next is kept in a register so that the fill check below
  // compares registers only.
  always_ff @(posedge core_clk or negedge core_link_reset_n) begin
    if (!core_link_reset_n) begin
      read_index <= '0;
      read_lap <= 1'b0;
      read_gray <= START_GRAY;
      read_gray_next <= SECOND_GRAY;
    end else if (pop) begin
      read_index <= read_index_next;
      read_lap <= read_lap_next;
      read_gray <= read_gray_next;
      read_gray_next <= pointer_gray(read_lap_after, read_index_after);
    end
  end

  // Output register
  // It holds the entry at the read pointer. The entry after it is selected
  // ahead, so a pop refills the register without a bubble when that entry is
  // already shown by the synchronized write pointer.
  logic [INDEX_WIDTH-1:0] select_index;
  logic [WIDTH-1:0]       selected;

  assign pop = read_pop && read_valid;
  assign head_shown = read_gray != write_gray_core;
  assign next_shown = head_shown && read_gray_next != write_gray_core;
  assign read_head_shown = head_shown;
  assign read_next_shown = next_shown;
  assign select_index = read_valid ? read_index_next : read_index;
  assign head_load = read_valid ? pop && next_shown : head_shown;

  always_comb begin
    selected = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (select_index == INDEX_WIDTH'(i)) begin
        selected = selected | storage[i];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_link_reset_n) begin
    if (!core_link_reset_n) begin
      read_valid <= 1'b0;
    end else if (read_valid) begin
      if (pop) begin
        read_valid <= next_shown;
      end
    end else begin
      read_valid <= head_shown;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      read_data <= selected;
    end
  end

  // Core half out of reset, told to the link side
  logic read_side_running;
  logic read_side_running_link;

  always_ff @(posedge core_clk or negedge core_link_reset_n) begin
    if (!core_link_reset_n) begin
      read_side_running <= 1'b0;
    end else begin
      read_side_running <= 1'b1;
    end
  end

  sync_2ff u_running_sync (
    .clk(link_clk),
    .reset_n(link_reset_n),
    .data_in(read_side_running),
    .data_out(read_side_running_link)
  );

  // Link side: credit return
  // The returned pointer starts FIFO_DEPTH codes behind the read pointer, so
  // the first FIFO_DEPTH credits after a link reset need no separate counter.
  logic [POINTER_WIDTH-1:0] read_gray_link;
  logic [INDEX_WIDTH-1:0]   returned_index;
  logic                     returned_lap;
  logic                     credit_due;

  sync_2ff #(
    .WIDTH(POINTER_WIDTH),
    .RESET_VALUE(START_GRAY)
  ) u_read_pointer_sync (
    .clk(link_clk),
    .reset_n(link_reset_n),
    .data_in(read_gray),
    .data_out(read_gray_link)
  );

  assign credit_due = read_side_running_link && pointer_gray(returned_lap, returned_index) != read_gray_link;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      returned_index <= '0;
      returned_lap <= 1'b1;
      credit <= 1'b0;
    end else begin
      credit <= credit_due;
      if (credit_due) begin
        if (returned_index == LAST_INDEX) begin
          returned_index <= '0;
          returned_lap <= !returned_lap;
        end else begin
          returned_index <= returned_index + 1'b1;
        end
      end
    end
  end

endmodule
