// Bit packer with carry resolution

module ec_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [4:0]  in_count,
  input  logic [16:0] in_value,
  input  logic        in_flush,
  output logic        room,
  output logic        empty,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [3:0]  out_bytes
);

  localparam int DEPTH = 32;

  // ------------------------------------------------------------ input FIFO

  logic [4:0]  fifo_count [DEPTH];
  logic [16:0] fifo_value [DEPTH];
  logic        fifo_flush [DEPTH];
  logic [4:0]  write_ptr;
  logic [5:0]  used;
  logic [5:0]  used_next;
  logic        fifo_pop;
  logic        pop_free;

  assign fifo_pop  = (used != 6'd0) & pop_free;
  assign used_next = used + 6'(in_valid) - 6'(fifo_pop);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo_count[write_ptr] <= in_count;
      fifo_value[write_ptr] <= in_value;
      fifo_flush[write_ptr] <= in_flush;
    end
  end

  // Drop room while sixteen entries are still free after this edge. Groups
  // already past the binarizer's check and the coder's own stages still
  // arrive after room falls, and sixteen entries hold them with margin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      used      <= '0;
      room      <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      used <= used_next;
      room <= used_next < 6'd16;
    end
  end

  // Read pointer, one-hot, so that each flop selects only the 23 bits of its
  // own entry. A binary pointer would drive every select of the 32-way read.
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
    end else if (fifo_pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  logic [4:0]  read_count;
  logic [16:0] read_value;
  logic        read_flush;

  always_comb begin
    read_count = '0;
    read_value = '0;
    read_flush = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      read_count = read_count | ({5{read_select[i]}} & fifo_count[i]);
      read_value = read_value | ({17{read_select[i]}} & fifo_value[i]);
      read_flush = read_flush | (read_select[i] & fifo_flush[i]);
    end
  end

  // ------------------------------------------------------------ FIFO head

  logic        pop_valid;
  logic [4:0]  pop_count;
  logic [16:0] pop_value;
  logic        pop_flush;
  logic        head_free;
  logic        head_load;

  assign head_load = pop_valid & head_free;
  assign pop_free  = ~pop_valid | head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else if (pop_free) begin
      pop_valid <= used != 6'd0;
    end
  end

  // Register the head entry before its decode
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      pop_count <= read_count;
      pop_value <= read_value;
      pop_flush <= read_flush;
    end
  end

  // ------------------------------------------------------------ head decode

  logic [15:0] pop_mask;
  logic [15:0] pop_bits;
  logic [15:0] pop_prefix;
  logic        pop_zero;
  logic [3:0]  pop_trail;

  assign pop_mask  = 16'((17'd1 << pop_count) - 17'd1);
  assign pop_bits  = pop_value[15:0] & pop_mask;
  assign pop_zero  = pop_bits != pop_mask;

  // Clear the last zero and the ones after it
  assign pop_prefix = pop_bits & (pop_bits + 16'd1);

  // Count the ones after the last zero
  always_comb begin
    pop_trail = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!pop_bits[i]) begin
        pop_trail = 4'(i);
      end
    end
  end

  logic        head_valid;
  logic [4:0]  head_count;
  logic        head_carry;
  logic        head_zero;
  logic [3:0]  head_trail;
  logic [15:0] head_lit;
  logic [3:0]  head_lit_len;
  logic        head_flush;
  logic        head_take;

  assign head_free = ~head_valid | head_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= pop_valid;
    end
  end

  // Reset the count, although no idle cycle reads it. In a four-state gate
  // netlist an unknown count reaches the run through a gate and its inverse
  // and makes the run unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= 5'd0;
    end else if (head_load) begin
      head_count <= pop_count;
    end
  end

  // Register the entry with the bits before its last zero aligned to bit 15
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_carry   <= pop_value[pop_count];
      head_zero    <= pop_zero;
      head_trail   <= pop_trail;
      head_lit     <= 16'(pop_prefix << (5'd16 - pop_count));
      head_lit_len <= 4'(pop_count - 5'd1 - 5'(pop_trail));
      head_flush   <= pop_flush;
    end
  end

  // ------------------------------------------------------------ carry resolution

  // The unresolved tail is a leading bit followed by a run of ones. A carry
  // turns it into a one followed by zeros, and the last of those zeros then
  // leads a new tail. Bits of the stream ahead of the leading bit are final.
  logic        lead_valid;
  logic        lead_bit;
  logic [15:0] run;
  logic        flush_step;

  logic        seg_valid;
  logic        seg_lead;
  logic        seg_lead_bit;
  logic        seg_run_bit;
  logic [15:0] seg_run;
  logic [15:0] seg_lit;
  logic [3:0]  seg_lit_len;
  logic        seg_flush;
  logic        seg_free;
  logic        seg_done;

  logic        resolve;
  logic        emit;
  logic        emit_lead;
  logic        emit_lead_bit;
  logic        emit_run_bit;
  logic [15:0] emit_run;
  logic        emit_lit;
  logic        emit_flush;
  logic        next_lead_valid;
  logic        next_lead_bit;
  logic [15:0] next_run;
  logic        run_zero;

  assign resolve   = head_valid & seg_free;
  assign head_take = resolve & (~head_flush | flush_step);
  assign run_zero  = run == 16'd0;

  always_comb begin
    emit            = 1'b0;
    emit_lead       = 1'b1;
    emit_lead_bit   = 1'b1;
    emit_run_bit    = 1'b0;
    emit_run        = run;
    emit_lit        = 1'b0;
    emit_flush      = 1'b0;
    next_lead_valid = 1'b1;
    next_lead_bit   = 1'b0;
    next_run        = 16'(head_trail);

    if (flush_step) begin
      // Second step of a flush: the whole tail is final
      emit            = lead_valid | ~run_zero;
      emit_lead       = lead_valid;
      emit_lead_bit   = lead_bit;
      emit_run_bit    = 1'b1;
      emit_flush      = 1'b1;
      next_lead_valid = 1'b0;
      next_run        = 16'd0;
    end else if (head_zero) begin
      // A zero arrives: tail and the bits before the zero are final
      emit     = 1'b1;
      emit_lit = 1'b1;
      if (!head_carry) begin
        emit_lead     = lead_valid;
        emit_lead_bit = lead_bit;
        emit_run_bit  = 1'b1;
      end
    end else if (head_carry & ~run_zero) begin
      // Carry with only ones appended: all but the last zero is final
      emit     = 1'b1;
      emit_run = run - 16'd1;
      next_run = 16'(head_count);
    end else if (head_carry) begin
      // Carry into a bare leading zero, which becomes a leading one
      next_lead_bit = 1'b1;
      next_run      = 16'(head_count);
    end else begin
      // Only ones appended
      next_lead_valid = lead_valid;
      next_lead_bit   = lead_bit;
      next_run        = run + 16'(head_count);
    end
  end

  assign seg_free = ~seg_valid | seg_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      lead_bit   <= 1'b0;
      run        <= 16'd0;
      flush_step <= 1'b0;
    end else if (resolve) begin
      lead_valid <= next_lead_valid;
      lead_bit   <= next_lead_bit;
      run        <= next_run;
      flush_step <= head_flush & ~flush_step;
    end
  end

  // ------------------------------------------------------------ chunks

  // A segment is an optional leading bit, a run of equal bits and up to 15
  // literal bits. A segment that does not fit a chunk first sends its
  // leading bit and run, 64 bits at most at a time, and then its literal.
  logic [16:0] seg_total;
  logic        seg_fits;
  logic        seg_run_big;
  logic [6:0]  seg_pos;
  logic [63:0] seg_run_mask;
  logic [15:0] seg_lit_kept;
  logic [63:0] seg_chunk;
  logic        chunk_free;

  assign seg_total   = 17'(seg_lead) + 17'(seg_run) + 17'(seg_lit_len);
  assign seg_fits    = seg_total <= 17'd64;
  assign seg_done    = seg_valid & chunk_free & seg_fits;
  assign seg_run_big = (seg_run[15:6] != 10'd0) | (seg_lead & (seg_run[5:0] == 6'd63));
  assign seg_pos     = seg_run_big ? 7'd64 : 7'(seg_lead) + 7'(seg_run[5:0]);

  assign seg_run_mask = ~({64{1'b1}} >> seg_pos) & ({64{1'b1}} >> seg_lead);
  assign seg_lit_kept = seg_fits ? seg_lit : 16'd0;
  assign seg_chunk    = {seg_lead & seg_lead_bit, 63'd0} |
                        ({64{seg_run_bit}} & seg_run_mask) |
                        ({seg_lit_kept, 48'd0} >> seg_pos);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else if (seg_free) begin
      seg_valid <= resolve & emit;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve & emit) begin
      seg_lead     <= emit_lead;
      seg_lead_bit <= emit_lead_bit;
      seg_run_bit  <= emit_run_bit;
      seg_run      <= emit_run;
      seg_lit      <= emit_lit ? head_lit : 16'd0;
      seg_lit_len  <= emit_lit ? head_lit_len : 4'd0;
      seg_flush    <= emit_flush;
    end else if (seg_valid & chunk_free & ~seg_fits) begin
      seg_lead <= 1'b0;
      seg_run  <= seg_run_big ? seg_run - (16'd64 - 16'(seg_lead)) : 16'd0;
    end
  end

  logic        chunk_valid;
  logic [63:0] chunk_data;
  logic [6:0]  chunk_len;
  logic        chunk_flush;
  logic        merge;

  assign chunk_free = ~chunk_valid | merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_valid & chunk_free) begin
      chunk_data  <= seg_chunk;
      chunk_len   <= seg_fits ? seg_total[6:0] : seg_pos;
      chunk_flush <= seg_flush & seg_fits;
    end
  end

  // ------------------------------------------------------------ words

  logic [63:0]  acc;
  logic [5:0]   fill;
  logic         tail_word;
  logic [127:0] wide;
  logic [6:0]   total;
  logic         out_free;
  logic [3:0]   fill_bytes;
  logic [3:0]   total_bytes;

  assign out_free = ~out_valid | out_ready;
  assign merge    = chunk_valid & out_free & ~tail_word;
  assign wide     = {acc, 64'd0} | ({chunk_data, 64'd0} >> fill);
  assign total    = 7'(fill) + chunk_len;

  // Round up to whole bytes
  assign fill_bytes  = 4'((7'(fill) + 7'd7) >> 3);
  assign total_bytes = 4'((total + 7'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc       <= 64'd0;
      fill      <= 6'd0;
      tail_word <= 1'b0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= 1'b0;
      end

      if (tail_word & out_free) begin
        // Send the last bits of a flush that spilled into a second word
        out_valid <= 1'b1;
        out_data  <= acc;
        out_last  <= 1'b1;
        out_bytes <= fill_bytes;
        acc       <= 64'd0;
        fill      <= 6'd0;
        tail_word <= 1'b0;
      end else if (merge & total[6]) begin
        out_valid <= 1'b1;
        out_data  <= wide[127:64];
        out_last  <= chunk_flush & (total[5:0] == 6'd0);
        out_bytes <= 4'd8;
        acc       <= wide[63:0];
        fill      <= total[5:0];
        tail_word <= chunk_flush & (total[5:0] != 6'd0);
      end else if (merge & chunk_flush) begin
        out_valid <= 1'b1;
        out_data  <= wide[127:64];
        out_last  <= 1'b1;
        out_bytes <= total_bytes;
        acc       <= 64'd0;
        fill      <= 6'd0;
      end else if (merge) begin
        acc  <= wide[127:64];
        fill <= total[5:0];
      end
    end
  end

  assign empty = (used == 6'd0) & ~pop_valid & ~head_valid & ~lead_valid & run_zero & ~flush_step &
                 ~seg_valid & ~chunk_valid & (fill == 6'd0) & ~tail_word & ~out_valid;

endmodule
