// Lockstep miter of the receive buffer and its mutant 91

module miter91 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   accept_valid,
  input  logic [255:0] accept_flit,
  input  logic [1:0]   vs_credit
);

  logic [255:0] original_flit;
  logic [1:0]   original_valid;
  logic [1:0]   original_tokens;
  logic [255:0] mutant_flit;
  logic [1:0]   mutant_valid;
  logic [1:0]   mutant_tokens;

  rxl_rx_buffer original (
    .clk, .rst_n, .scan_en, .accept_valid, .accept_flit, .vs_credit,
    .vs_flit (original_flit), .vs_valid (original_valid), .ret_tokens (original_tokens)
  );

  `MUTANT_MODULE mutant (
    .clk, .rst_n, .scan_en, .accept_valid, .accept_flit, .vs_credit,
    .vs_flit (mutant_flit), .vs_valid (mutant_valid), .ret_tokens (mutant_tokens)
  );

  // Check only after the first reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  // Start both copies with the same values in the registers without reset
  // They are equated in the first cycle after reset, because the reset edge itself can still load them from the two copies' different power-up states.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (started) checked <= 1'b1;
  end

  always_comb begin
    if (started && !checked) begin
      assume (original.read_slot == mutant.read_slot);
      assume (original.read_bank == mutant.read_bank);
      assume (original.hold_bank == mutant.hold_bank);
      assume (original.hold_address == mutant.hold_address);
    end
  end

  // Compare outputs and every write into a black box
  // Data only matters while its gate is open (enable or scan_en), so it is compared only then.
  always_comb begin
    if (started) begin
      assert (original_valid == mutant_valid);
      assert (original_tokens == mutant_tokens);
      assert (original.carry_load == mutant.carry_load);
      assert (!(original.carry_load || scan_en) || original.carry_data == mutant.carry_data);
      assert (original.hold_load == mutant.hold_load);
      assert (!(original.hold_load || scan_en) || original.write_word == mutant.write_word);
      for (int i = 0; i < 3; i++) begin
        assert (original.queue_load[i] == mutant.queue_load[i]);
        assert (!(original.queue_load[i] || scan_en) || original.next_queue[i] == mutant.next_queue[i]);
      end
      for (int s = 0; s < 2; s++) begin
        assert (original.output_load[s] == mutant.output_load[s]);
        assert (!(original.output_load[s] || scan_en) || original.output_flit[s] == mutant.output_flit[s]);
        assert (original.bank_enable[s] == mutant.bank_enable[s]);
        assert (original.bank_write[s] == mutant.bank_write[s]);
        assert (!original.bank_enable[s] || original.bank_address[s] == mutant.bank_address[s]);
        assert (!original.bank_write[s] || original.commit_word == mutant.commit_word);
      end
    end
  end

endmodule
