// ==============================================================================
// ceq_lane_fifo.sv  Lane symbol FIFO with registered head
// ==============================================================================

module ceq_lane_fifo
  import ceq_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    push_valid,
  input  symbol_t push_record,
  input  logic    pop,
  output logic    sym_valid,
  output symbol_t sym_data
);

  localparam int DEPTH = 8;

  symbol_t [DEPTH-1:0] storage;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic        head_free;
  logic        storage_empty;
  logic        head_from_push;
  logic        head_from_storage;
  logic        store;

  // --------------------------------------------------------------------------
  // Flow
  // --------------------------------------------------------------------------

  // The head is reloaded only when it is empty or being taken, so a change
  // that the clk_div4 reader can see at its own edge is always empty to full.
  assign head_free = !sym_valid || pop;
  assign storage_empty = (count == 4'd0);
  assign head_from_storage = head_free && !storage_empty;
  assign head_from_push = head_free && storage_empty && push_valid;
  assign store = push_valid && !head_from_push;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_index] <= push_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_index <= write_index + 3'd1;
      end
      if (head_from_storage) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + {3'd0, store} - {3'd0, head_from_storage};
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
    end else if (head_from_storage) begin
      sym_valid <= 1'b1;
      sym_data <= storage[read_index];
    end else if (head_from_push) begin
      sym_valid <= 1'b1;
      sym_data <= push_record;
    end else if (pop) begin
      sym_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  symbol_fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(store && (count == 4'(DEPTH))));

  symbol_pop_only_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !sym_valid));

endmodule
