// Read-return buffer

module dqrx_rr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         atom_valid,
  input  logic [255:0] atom_data,
  output logic [255:0] rr_data,
  output logic         rr_valid,
  input  logic         rr_ready,
  input  logic         drop_clear,
  output logic [15:0]  drop_count,
  output logic         drop_sticky
);

  // occupancy and pointers
  logic [7:0]   level;
  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic         full;
  logic         accept;
  logic         drop;
  logic         dropped;

  // holding register of each bank
  logic [1:0]   hold_valid;
  logic [255:0] hold_data [2];
  logic [5:0]   hold_addr [2];
  logic [1:0]   hold_load;
  logic [1:0]   hold_clk;

  // bank accesses
  logic         hold_hit;
  logic         credit;
  logic         credit_next;
  logic         nonempty;
  logic         nonempty_next;
  logic         issue;
  logic [1:0]   bank_read;
  logic [1:0]   read_ram;
  logic [1:0]   read_hold;
  logic [1:0]   write_ram;
  logic [1:0]   ram_ce;
  logic [5:0]   ram_addr [2];
  logic [255:0] ram_rdata [2];

  // read data landing one cycle after the access
  logic [1:0]   land_ram;
  logic [1:0]   land_hold;
  logic         land_valid;
  logic [255:0] land_data;

  // output register and skid entries
  logic         out_take;
  logic         out_enable;
  logic         out_clk;
  logic [255:0] out_next;
  logic         out_valid_next;
  logic         out_from_skid0;
  logic         out_from_skid1;
  logic         out_from_land;
  logic [1:0]   skid_valid;
  logic [1:0]   skid_valid_next;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_any;
  logic         skid_push;
  logic [1:0]   skid_load;
  logic [1:0]   skid_clk;
  logic [255:0] skid_data [2];
  logic         skid_head_next;
  logic [2:0]   select_next;

  // next output state for rr_ready low and high
  logic [1:0]   load_if;
  logic [1:0]   pop_if;
  logic [1:0]   push_if;
  logic [1:0]   valid_if;
  logic [1:0]   head_if;
  logic [1:0]   skid_valid_if [2];
  logic [1:0]   credit_if;
  logic [2:0]   select_if [2];

  // accept an atom unless 128 are held
  assign full = level[7];
  assign accept = atom_valid & !full;
  assign drop = atom_valid & full;

  // find the next atom in its holding register or its bank
  assign hold_hit = hold_valid[read_ptr[0]] & (hold_addr[read_ptr[0]] == read_ptr[6:1]);

  // Issue a read only when the output register, both skid entries and the read
  // in flight leave a free place, because rr_ready arrives too late to steer
  // the bank pins in the same cycle. Both terms of issue come from flops.
  assign issue = nonempty & credit;

  assign nonempty_next = !(((level == 8'd0) & !accept) | ((level == 8'd1) & issue & !accept));

  for (genvar b = 0; b < 2; b++) begin : g_bank

    // register the arriving atom beside its bank
    assign hold_load[b] = accept & (write_ptr[0] == b[0]);

    dqrx_icg u_hold_icg (
      .clk(clk),
      .en(hold_load[b]),
      .test_en(test_en),
      .gclk(hold_clk[b])
    );

    logic [255:0] data;
    logic [5:0]   addr;

    always_ff @(posedge hold_clk[b]) begin
      data <= atom_data;
      addr <= write_ptr[6:1];
    end

    assign hold_data[b] = data;
    assign hold_addr[b] = addr;

    // let a read of the bank go first and keep the write waiting
    assign bank_read[b] = issue & (read_ptr[0] == b[0]);
    assign read_ram[b] = bank_read[b] & !hold_hit;
    assign read_hold[b] = bank_read[b] & hold_hit;
    assign write_ram[b] = hold_valid[b] & !bank_read[b];

    assign ram_ce[b] = read_ram[b] | write_ram[b];
    assign ram_addr[b] = bank_read[b] ? read_ptr[6:1] : hold_addr[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
      end else begin
        hold_valid[b] <= hold_load[b] | (hold_valid[b] & read_ram[b]);
      end
    end

  end

  dqrx_bank_ram u_bank0 (
    .clk(clk),
    .test_en(test_en),
    .ce(ram_ce[0]),
    .we(write_ram[0]),
    .addr(ram_addr[0]),
    .wdata(hold_data[0]),
    .rdata(ram_rdata[0])
  );

  dqrx_bank_ram u_bank1 (
    .clk(clk),
    .test_en(test_en),
    .ce(ram_ce[1]),
    .we(write_ram[1]),
    .addr(ram_addr[1]),
    .wdata(hold_data[1]),
    .rdata(ram_rdata[1])
  );

  // count and point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= 1'b0;
      credit <= 1'b1;
      level <= 8'd0;
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      land_ram <= 2'b00;
      land_hold <= 2'b00;
      land_valid <= 1'b0;
    end else begin
      nonempty <= nonempty_next;
      credit <= credit_next;
      level <= level + {7'd0, accept} - {7'd0, issue};
      write_ptr <= write_ptr + {6'd0, accept};
      read_ptr <= read_ptr + {6'd0, issue};
      land_ram <= read_ram;
      land_hold <= read_hold;
      land_valid <= issue;
    end
  end

  // Take held data in the cycle after the read. The holding register cannot
  // reload before then, since its next atom is two arrivals away.
  assign land_data = ({256{land_ram[0]}} & ram_rdata[0]) |
                     ({256{land_ram[1]}} & ram_rdata[1]) |
                     ({256{land_hold[0]}} & hold_data[0]) |
                     ({256{land_hold[1]}} & hold_data[1]);

  // Work out the next output state for both values of rr_ready, then pick one
  // at the end, because rr_ready arrives late in the cycle.
  assign skid_any = skid_valid[0] | skid_valid[1];

  for (genvar r = 0; r < 2; r++) begin : g_ready

    // steer landing data to the output register or a skid entry
    assign load_if[r] = (!rr_valid | r[0]) & (skid_any | land_valid);
    assign pop_if[r] = load_if[r] & skid_any;
    assign push_if[r] = land_valid & (skid_any | (rr_valid & !r[0]));
    assign valid_if[r] = load_if[r] | (rr_valid & !r[0]);
    assign head_if[r] = skid_head ^ pop_if[r];

    for (genvar i = 0; i < 2; i++) begin : g_entry
      assign skid_valid_if[r][i] = (push_if[r] & (skid_tail == i[0])) |
                                   (skid_valid[i] & !(pop_if[r] & (skid_head == i[0])));
    end

    // keep a place for every read in flight
    assign credit_if[r] = !((valid_if[r] & skid_valid_if[r][0] & (skid_valid_if[r][1] | issue)) |
                            (skid_valid_if[r][1] & issue & (valid_if[r] | skid_valid_if[r][0])));

    assign select_if[r] = {!(skid_valid_if[r][0] | skid_valid_if[r][1]),
                           skid_valid_if[r][1] & head_if[r],
                           skid_valid_if[r][0] & !head_if[r]};

  end

  assign skid_push = push_if[rr_ready];
  assign out_valid_next = valid_if[rr_ready];
  assign skid_head_next = head_if[rr_ready];
  assign skid_valid_next = skid_valid_if[rr_ready];
  assign credit_next = credit_if[rr_ready];
  assign select_next = select_if[rr_ready];

  // Register the output mux selects, because each one drives 256 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
      skid_valid <= 2'b00;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      out_from_skid0 <= 1'b0;
      out_from_skid1 <= 1'b0;
      out_from_land <= 1'b1;
    end else begin
      rr_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      skid_head <= skid_head_next;
      skid_tail <= skid_tail ^ skid_push;
      out_from_skid0 <= select_next[0];
      out_from_skid1 <= select_next[1];
      out_from_land <= select_next[2];
    end
  end

  assign out_next = ({256{out_from_skid0}} & skid_data[0]) |
                    ({256{out_from_skid1}} & skid_data[1]) |
                    ({256{out_from_land}} & land_data);

  // Write every landing atom into the free skid entry at the tail, pushed or
  // not, so the skid gates take no enable from rr_ready. The tail entry is
  // free whenever an atom lands, because the credit keeps the output register,
  // the skid and the landing atom to three places and the skid is empty while
  // the output register is.
  for (genvar i = 0; i < 2; i++) begin : g_skid

    assign skid_load[i] = land_valid & (skid_tail == i[0]);

    // clear the entry in reset through the zero landing data
    dqrx_icg u_skid_icg (
      .clk(clk),
      .en(skid_load[i] | !rst_n),
      .test_en(test_en),
      .gclk(skid_clk[i])
    );

    logic [255:0] data;

    always_ff @(posedge skid_clk[i]) begin
      data <= land_data;
    end

    assign skid_data[i] = data;

  end

  // Open the output gate whenever an atom waits, and let rr_ready pick load or
  // hold at the register's D. A gate's clock pin sits well ahead of its
  // registers, so the port input cannot reach the enable in time.
  assign out_enable = skid_any | land_valid;
  assign out_take = !rr_valid | rr_ready | !rst_n;

  // output register, cleared in reset through the zero landing data
  dqrx_icg u_out_icg (
    .clk(clk),
    .en(out_enable | !rst_n),
    .test_en(test_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_take) begin
      rr_data <= out_next;
    end
  end

  // Count a dropped atom one cycle later. atom_valid arrives late from the
  // partition, and the counter sits beside the register port's read mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      drop_sticky <= 1'b0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, dropped};
      drop_sticky <= dropped;
    end else if (dropped) begin
      drop_sticky <= 1'b1;
      if (drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

endmodule
