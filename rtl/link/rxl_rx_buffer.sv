// Receive flit buffer

module rxl_rx_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   accept_valid,
  input  logic [255:0] accept_flit,
  input  logic [1:0]   vs_credit,
  output logic [255:0] vs_flit,
  output logic [1:0]   vs_valid,
  output logic [1:0]   ret_tokens
);

  localparam logic [1:0] CARRY_EMPTY = 2'd0;
  localparam logic [1:0] CARRY_HELD = 2'd1;
  localparam logic [1:0] CARRY_KEPT = 2'd2;

  // Arrivals
  logic [1:0]        arrivals;
  logic [127:0]      arrival0;
  logic [127:0]      arrival1;

  // Pointers, carry and read data
  logic [8:0]        write_pointer;
  logic [8:0]        read_pointer;
  logic [8:0]        held;
  logic [8:0]        held_next;
  logic [2:0]        held_change;
  logic              held_none;
  logic              held_one;
  logic              held_two;
  logic              half_word_room;
  logic [1:0]        carry_state;
  logic [127:0]      carry_flit;
  logic [1:0]        read_count;
  logic              read_slot;
  logic              read_bank;
  logic [255:0]      bank0_data;
  logic [255:0]      bank1_data;
  logic [255:0]      read_word;
  logic [127:0]      read_flit0;
  logic [127:0]      read_flit1;

  // Output queue and credits
  logic [1:0]        queue_count;
  logic [2:0][127:0] queue_flit;
  logic [2:0][127:0] stream;
  logic [2:0]        stream_count;
  logic [8:0]        credits;
  logic [8:0]        credits_next;
  logic [1:0]        credit_in;
  logic [1:0]        credit_count;
  logic [2:0]        credit_change;
  logic              credits_one;
  logic              credits_two;

  // Cycle decisions
  logic              buffer_empty;
  logic              cut_through;
  logic [1:0]        sent;
  logic [1:0]        from_stream;
  logic [2:0]        left;
  logic              writing;
  logic [1:0]        write_step;
  logic [255:0]      write_word;
  logic [1:0]        next_carry;
  logic              carry_load;
  logic [127:0]      carry_data;
  logic [8:0]        next_write;
  logic [8:0]        write_plus_one;
  logic [8:0]        write_plus_two;
  logic [8:0]        read_plus_one;
  logic [8:0]        read_plus_two;
  logic              kept_read;
  logic              reading;
  logic [1:0]        read_size;
  logic [8:0]        next_read;
  logic [2:0][127:0] next_queue;
  logic [2:0]        queue_load;
  logic [1:0]        output_load;
  logic [1:0][127:0] output_flit;
  logic              read_wanted;
  logic              read_urgent;
  logic              bank_conflict;
  logic              defer_write;
  logic              commit;
  logic              commit_bank;
  logic [1:0]        commit_step;
  logic [5:0]        commit_address;
  logic [255:0]      commit_word;
  logic              hold_valid;
  logic              hold_bank;
  logic              hold_load;
  logic [5:0]        hold_address;
  logic [255:0]      hold_word;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0]        bank_enable;
  logic [1:0][5:0]   bank_address;

  // Put the accepted flits in order
  assign arrivals = {1'b0, accept_valid[0]} + {1'b0, accept_valid[1]};
  assign arrival0 = accept_valid[0] ? accept_flit[127:0] : accept_flit[255:128];
  assign arrival1 = accept_flit[255:128];

  // Decode the occupancy register
  assign held_none = (held == 9'd0);
  assign held_one = (held == 9'd1);
  assign held_two = (held == 9'd2);
  assign half_word_room = (held < 9'd255);

  // Pick the flits of last cycle's read
  assign read_word = read_bank ? bank1_data : bank0_data;
  assign read_flit0 = read_slot ? read_word[255:128] : read_word[127:0];
  assign read_flit1 = read_word[255:128];

  // Line up the queue and the read data as one stream
  // The read rule keeps queue and read data together within three flits.
  assign stream_count = {1'b0, queue_count} + {1'b0, read_count};

  always_comb begin
    stream[0] = (queue_count != 2'd0) ? queue_flit[0] : read_flit0;
    case (queue_count)
      2'd0: stream[1] = read_flit1;
      2'd1: stream[1] = read_flit0;
      default: stream[1] = queue_flit[1];
    endcase
    case (queue_count)
      2'd1: stream[2] = read_flit1;
      2'd2: stream[2] = read_flit0;
      default: stream[2] = queue_flit[2];
    endcase
  end

  // Send by cut-through only behind nothing and with credits for every flit
  assign credits_one = (credits != 9'd0);
  assign credits_two = (credits[8:1] != 8'd0);
  assign buffer_empty = (stream_count == 3'd0) && held_none && (carry_state == CARRY_EMPTY) && !hold_valid;
  assign cut_through = buffer_empty && (arrivals == 2'd2 ? credits_two : (arrivals == 2'd1) && credits_one);

  always_comb begin
    if (cut_through) begin
      sent = arrivals;
    end else if (!credits_one || (stream_count == 3'd0)) begin
      sent = 2'd0;
    end else if (!credits_two || (stream_count == 3'd1)) begin
      sent = 2'd1;
    end else begin
      sent = 2'd2;
    end
  end

  assign from_stream = cut_through ? 2'd0 : sent;
  assign left = stream_count - {1'b0, from_stream};

  // Pack the flits into words, one word write per cycle
  always_comb begin
    writing = 1'b0;
    write_step = 2'd0;
    next_carry = carry_state;
    carry_load = 1'b0;
    if (!cut_through) begin
      case (carry_state)
        CARRY_EMPTY: begin
          if (!write_pointer[0]) begin
            if (arrivals == 2'd1) begin
              next_carry = CARRY_HELD;
              carry_load = 1'b1;
            end else if (arrivals == 2'd2) begin
              writing = 1'b1;
              write_step = 2'd2;
            end
          end else if (arrivals != 2'd0) begin
            // Slot 0 of this word has been read, so slot 1 is written alone
            writing = 1'b1;
            write_step = 2'd1;
            if (arrivals == 2'd2) begin
              next_carry = CARRY_HELD;
              carry_load = 1'b1;
            end
          end
        end
        CARRY_HELD: begin
          if (arrivals == 2'd0) begin
            // Write a half word only if the other slot holds no unread flit
            // A deferred word must reach the SRAM first, so the half word also waits for an empty holding register.
            if (half_word_room && !hold_valid) begin
              writing = 1'b1;
              write_step = 2'd1;
              next_carry = CARRY_KEPT;
            end
          end else begin
            writing = 1'b1;
            write_step = 2'd2;
            next_carry = CARRY_EMPTY;
            if (arrivals == 2'd2) begin
              next_carry = CARRY_HELD;
              carry_load = 1'b1;
            end
          end
        end
        default: begin
          // Rewrite the word whole with the kept copy in slot 0
          if (arrivals != 2'd0) begin
            writing = 1'b1;
            write_step = 2'd1;
            next_carry = CARRY_EMPTY;
            if (arrivals == 2'd2) begin
              next_carry = CARRY_HELD;
              carry_load = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Step the pointers by 1 or 2 from sums formed early
  assign write_plus_one = write_pointer + 9'd1;
  assign write_plus_two = write_pointer + 9'd2;
  assign read_plus_one = read_pointer + 9'd1;
  assign read_plus_two = read_pointer + 9'd2;

  always_comb begin
    case (write_step)
      2'd1: next_write = write_plus_one;
      2'd2: next_write = write_plus_two;
      default: next_write = write_pointer;
    endcase
  end

  // Slot 0 takes the carry whenever one is held or kept
  // Junk in the other slot of a half word is never read.
  assign write_word[127:0] = (carry_state != CARRY_EMPTY) ? carry_flit : arrival0;
  assign write_word[255:128] = ((carry_state == CARRY_EMPTY) && !write_pointer[0]) ? arrival1 : arrival0;
  assign carry_data = ((carry_state == CARRY_EMPTY) && !write_pointer[0]) ? arrival0 : arrival1;

  // Read the next word when the queue has room
  assign read_size = (read_pointer[0] || held_one) ? 2'd1 : 2'd2;
  assign read_wanted = !held_none && (left + {1'b0, read_size} <= 3'd3);

  // Take the bank from the write only when the queue would run dry
  // The write then waits one cycle in the holding register. Only a whole word waits, and a held word waits again
  // only when no new word is formed behind it, so one word of holding is enough.
  assign commit = hold_valid || writing;
  assign commit_bank = hold_valid ? hold_bank : write_pointer[1];
  assign bank_conflict = read_wanted && commit && (commit_bank == read_pointer[1]);
  assign read_urgent = (left < 3'd2);
  assign defer_write = bank_conflict && read_urgent && (hold_valid ? !writing : (write_step == 2'd2));
  assign reading = read_wanted && (!bank_conflict || defer_write);
  assign next_read = !reading ? read_pointer : (read_size == 2'd1) ? read_plus_one : read_plus_two;

  // A kept copy can only meet the read side when no word is written
  assign kept_read = (carry_state == CARRY_KEPT) && !writing && reading && (held_one || (held_two && (read_size == 2'd2)));

  // Pick the word written this cycle
  assign commit_step = defer_write ? 2'd0 : hold_valid ? 2'd2 : write_step;
  assign commit_address = hold_valid ? hold_address : write_pointer[7:2];
  assign commit_word = hold_valid ? hold_word : write_word;
  assign hold_load = writing && (hold_valid || defer_write);

  // Count the flits held in the SRAM, from sums formed early
  assign held_change = 3'(commit_step) - (reading ? 3'(read_size) : 3'd0);

  always_comb begin
    case (held_change)
      3'd1: held_next = held + 9'd1;
      3'd2: held_next = held + 9'd2;
      3'd7: held_next = held - 9'd1;
      3'd6: held_next = held - 9'd2;
      default: held_next = held;
    endcase
  end

  // Keep the stream that is not sent
  always_comb begin
    case (from_stream)
      2'd0: next_queue[0] = stream[0];
      2'd1: next_queue[0] = stream[1];
      default: next_queue[0] = stream[2];
    endcase
    next_queue[1] = (from_stream == 2'd0) ? stream[1] : stream[2];
    next_queue[2] = stream[2];
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_load[i] = (3'(i) < left) && ((from_stream != 2'd0) || (2'(i) >= queue_count));
    end
  end

  // Step the control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      held <= 9'd0;
      carry_state <= CARRY_EMPTY;
      read_count <= 2'd0;
      queue_count <= 2'd0;
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= defer_write || (hold_valid && writing);
      write_pointer <= next_write;
      read_pointer <= next_read;
      held <= held_next;
      queue_count <= 2'(left);

      // Drop the kept copy once its flit has been read
      if (kept_read) begin
        carry_state <= CARRY_EMPTY;
      end else begin
        carry_state <= next_carry;
      end

      if (reading) begin
        read_count <= read_size;
      end else begin
        read_count <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      read_slot <= read_pointer[0];
      read_bank <= read_pointer[1];
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_bank <= write_pointer[1];
      hold_address <= write_pointer[7:2];
    end
  end

  // Register the switch's credits at the port
  // The count below is 14 levels deep, too deep to share a cycle with the wire from the die's port. A credit can
  // therefore be spent from the second cycle after it is given.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 2'b00;
    end else begin
      credit_in <= vs_credit;
    end
  end

  assign credit_count = {1'b0, credit_in[0]} + {1'b0, credit_in[1]};

  assign credit_change = 3'(credit_count) - 3'(sent);

  always_comb begin
    case (credit_change)
      3'd1: credits_next = credits + 9'd1;
      3'd2: credits_next = credits + 9'd2;
      3'd7: credits_next = credits - 9'd1;
      3'd6: credits_next = credits - 9'd2;
      default: credits_next = credits;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 9'd0;
    end else begin
      credits <= credits_next;
    end
  end

  // Stage the carry and the queue behind clock gates
  rxl_staging_register u_carry (
    .clk         (clk),
    .enable      (carry_load),
    .test_enable (scan_en),
    .data_in     (carry_data),
    .data_out    (carry_flit)
  );

  rxl_staging_register #(.WIDTH(256)) u_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .data_in     (write_word),
    .data_out    (hold_word)
  );

  for (genvar i = 0; i < 3; i++) begin : g_queue
    rxl_staging_register u_entry (
      .clk         (clk),
      .enable      (queue_load[i]),
      .test_enable (scan_en),
      .data_in     (next_queue[i]),
      .data_out    (queue_flit[i])
    );
  end

  // Load the output register
  assign output_flit[0] = cut_through ? arrival0 : stream[0];
  assign output_flit[1] = cut_through ? arrival1 : stream[1];
  assign output_load[0] = (sent != 2'd0);
  assign output_load[1] = (sent == 2'd2);

  for (genvar s = 0; s < 2; s++) begin : g_output
    rxl_staging_register u_slot (
      .clk         (clk),
      .enable      (output_load[s]),
      .test_enable (scan_en),
      .data_in     (output_flit[s]),
      .data_out    (vs_flit[s*128 +: 128])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vs_valid <= 2'b00;
      ret_tokens <= 2'd0;
    end else begin
      vs_valid <= {output_load[1], output_load[0]};
      ret_tokens <= sent;
    end
  end

  // Drive the banks, even words in bank 0 and odd words in bank 1
  assign bank_write[0] = commit && !defer_write && !commit_bank;
  assign bank_write[1] = commit && !defer_write && commit_bank;
  assign bank_read[0] = reading && !read_pointer[1];
  assign bank_read[1] = reading && read_pointer[1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = bank_write[b] || bank_read[b];
      bank_address[b] = bank_write[b] ? commit_address : read_pointer[7:2];
    end
  end

  rxl_sram_64x256 u_bank0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (commit_word),
    .read_data    (bank0_data)
  );

  rxl_sram_64x256 u_bank1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (commit_word),
    .read_data    (bank1_data)
  );

endmodule
