// Training and rate sequencer

module dqrx_seq #(
  parameter int TAPS = dqrx_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst_n,

  // commands and settings from the register block
  input  logic        cmd_rate,
  input  logic        cmd_train,
  input  logic [4:0]  cmd_data,
  input  logic        rate_req,
  input  logic [6:0]  train_start,
  input  logic [2:0]  train_step,
  input  logic [7:0]  train_steps,
  input  logic [15:0] train_window,
  input  logic [3:0]  train_scale,
  input  logic        auto_reload,
  input  logic        reg_claim,
  output logic        busy,
  output logic        reload_want,
  output logic        init_done,

  // channel rate and reset status
  input  logic [3:0]  sts_rate,
  input  logic [3:0]  sts_wclk_reset,
  output logic [3:0]  ctl_rate,
  output logic [3:0]  ctl_wclk_reset_clear,

  // partition register access
  output logic        part_start,
  output logic [1:0]  part_channel,
  output logic        part_we,
  output logic [5:0]  part_addr,
  output logic [63:0] part_wdata,
  input  logic        part_done,
  input  logic [63:0] part_rdata,

  // state store
  output logic        store_ce,
  output logic        store_we,
  output logic [6:0]  store_addr,
  output logic [63:0] store_wdata,
  input  logic [63:0] store_rdata,

  // sweep log
  output logic        log_ce,
  output logic [7:0]  log_addr,
  output logic [63:0] log_wdata,

  // training results
  output logic [7:0]  log_count,
  output logic [7:0]  found,
  output logic [55:0] result
);

  localparam int NCODES = TAPS + 3;

  function automatic logic [63:0] spread(input logic [6:0] value);
    logic [63:0] word;
    word = '0;
    for (int c = 0; c < NCODES; c++) begin
      word[7*c +: 7] = value;
    end
    return word;
  endfunction

  localparam logic [63:0] CODES_MASK = spread(7'h7F);
  localparam logic [63:0] CODES_RESET = spread(7'd64);

  // partition register addresses
  localparam logic [5:0] ADDR_SHADOW = 6'h00;
  localparam logic [5:0] ADDR_SAVE = 6'h10;
  localparam logic [5:0] ADDR_OVERRIDE = 6'h18;
  localparam logic [5:0] ADDR_OVERRIDE_EN = 6'h20;
  localparam logic [5:0] ADDR_CMD = 6'h22;
  localparam logic [5:0] ADDR_TRAIN = 6'h30;

  // partition commands
  localparam logic [63:0] CMD_FREEZE_SAVE = 64'h01;
  localparam logic [63:0] CMD_LOAD_RELEASE = 64'h02;
  localparam logic [63:0] CMD_WINDOW_OPEN = 64'h04;
  localparam logic [63:0] CMD_WINDOW_CLOSE = 64'h08;
  localparam logic [63:0] CMD_INVALIDATE_SAVE = 64'h80;

  typedef enum logic [5:0] {
    S_IDLE,
    S_INIT,
    S_RELOAD_ENABLE,
    S_RELOAD_CLOSE,
    S_LIVE_READ,
    S_LIVE_DATA,
    S_BASE_READ,
    S_BASE_DATA,
    S_SHADOW,
    S_FREEZE,
    S_RATE,
    S_LOAD,
    S_SAVE,
    S_SAVE_WRITE,
    S_INVALIDATE,
    S_ENABLE_READ,
    S_ENABLE_WRITE,
    S_OVERRIDE_READ,
    S_OVERRIDE_WRITE,
    S_OPEN,
    S_WINDOW,
    S_CLOSE,
    S_COUNT_READ,
    S_COUNT_SCALE,
    S_COUNT_MULTIPLY,
    S_COUNT_COMPARE,
    S_COUNT_CHECK,
    S_VERIFY,
    S_LOG,
    S_DISABLE_READ,
    S_DISABLE_WRITE,
    S_RESULT_NEXT,
    S_RESULT_READ,
    S_RESULT_DATA,
    S_RESULT_WRITE
  } state_t;

  // Keep the state one-hot, because its decodes steer the 64-bit data mux.
  (* fsm_encoding = "one-hot" *)
  state_t       state;
  logic         switching;
  logic         rate_target;
  logic [1:0]   channel;
  logic [2:0]   pin;
  logic [6:0]   pin_result;
  logic [1:0]   kind;
  logic         write_baseline;
  logic [63:0]  data;

  // sweep settings and counters
  logic [7:0]   code;
  logic [7:0]   code_next;
  logic [2:0]   step_size;
  logic [7:0]   steps_total;
  logic [15:0]  window_length;
  logic [15:0]  window_count;
  logic [3:0]   scale;
  logic [7:0]   step_index;
  logic         last_step;
  logic         window_last;

  // per-pin evaluation
  logic [15:0]  count_select;
  logic [15:0]  count;
  logic [15:0]  words;
  logic [15:0]  count_scaled;
  logic [18:0]  words_x5;
  logic [20:0]  words_x21;
  logic [7:0]   log_byte;
  logic [63:0]  log_word;
  logic         crossing;
  logic         hit;

  // code masks
  logic [63:0]  enable_mask;
  logic [1:0]   reload_channel;
  logic         reload_pending;
  logic         rate_reached;

  function automatic logic [63:0] put_field(input logic [63:0] word, input logic [1:0] which,
                                           input logic [6:0] value);
    logic [63:0] merged;
    merged = word;
    case (which)
      2'd0: merged[7*TAPS +: 7] = value;
      2'd1: merged[7*(TAPS+1) +: 7] = value;
      default: merged[7*(TAPS+2) +: 7] = value;
    endcase
    return merged;
  endfunction

  // pick the found code of the current pin
  always_comb begin
    pin_result = '0;
    for (int p = 0; p < 8; p++) begin
      if (pin == 3'(p)) begin
        pin_result = result[7*p +: 7];
      end
    end
  end

  // select the swept code's enable byte
  always_comb begin
    enable_mask = '0;
    case (kind)
      2'd0: enable_mask[8*TAPS +: 8] = 8'hFF;
      2'd1: enable_mask[8*(TAPS+1) +: 8] = 8'hFF;
      default: enable_mask[8*(TAPS+2) +: 8] = 8'hFF;
    endcase
  end

  // pick the swept comparator count
  always_comb begin
    case (kind)
      2'd0: count_select = part_rdata[31:16];
      2'd1: count_select = part_rdata[15:0];
      default: count_select = part_rdata[47:32];
    endcase
  end
  assign count_scaled = count >> scale;
  assign crossing = (words != 16'd0) & ({4'd0, count, 1'b0} >= words_x21);

  assign code_next = code + {5'd0, step_size};

  // find the lowest channel that needs a reload
  always_comb begin
    reload_channel = 2'd3;
    for (int n = 2; n >= 0; n--) begin
      if (sts_wclk_reset[n]) begin
        reload_channel = n[1:0];
      end
    end
  end

  // Register the reload decision. The status comes from beside the partitions,
  // and reload_want steers the register port's load enables in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
    end else begin
      reload_pending <= auto_reload & (sts_wclk_reset != 4'd0);
    end
  end

  assign reload_want = (state == S_IDLE) & reload_pending;
  assign rate_reached = (sts_rate[channel] == rate_target);
  assign log_addr = step_index;
  assign log_wdata = log_word;
  assign log_count = step_index;
  assign store_wdata = data;
  assign part_wdata = data;
  assign part_channel = channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_INIT;
      busy <= 1'b1;
      init_done <= 1'b0;
      last_step <= 1'b0;
      window_last <= 1'b0;
      hit <= 1'b0;
      switching <= 1'b0;
      rate_target <= 1'b0;
      channel <= 2'd0;
      pin <= 3'd0;
      kind <= 2'd0;
      write_baseline <= 1'b0;
      data <= '0;
      code <= 8'd0;
      step_size <= 3'd1;
      steps_total <= 8'd1;
      window_length <= 16'd1;
      window_count <= 16'd0;
      scale <= 4'd0;
      step_index <= 8'd0;
      count <= 16'd0;
      words <= 16'd0;
      words_x5 <= '0;
      words_x21 <= '0;
      log_byte <= 8'd0;
      log_word <= '0;
      found <= 8'd0;
      result <= '0;
      ctl_rate <= 4'd0;
      ctl_wclk_reset_clear <= 4'd0;
      part_start <= 1'b0;
      part_we <= 1'b0;
      part_addr <= 6'd0;
      store_ce <= 1'b0;
      store_we <= 1'b0;
      store_addr <= 7'd0;
      log_ce <= 1'b0;
    end else begin
      part_start <= 1'b0;
      store_ce <= 1'b0;
      log_ce <= 1'b0;
      ctl_wclk_reset_clear <= 4'd0;

      // end the sweep after the last step or past code 127, decided ahead
      last_step <= (step_index + 8'd1 == steps_total) | code_next[7];
      window_last <= (window_count == 16'd2) | (window_length == 16'd1);

      case (state)

        // clear every store entry after reset
        S_INIT: begin
          if (code[7]) begin
            code <= 8'd0;
            init_done <= 1'b1;
            busy <= 1'b0;
            state <= S_IDLE;
          end else begin
            store_ce <= 1'b1;
            store_we <= 1'b1;
            store_addr <= code[6:0];
            code <= code + 8'd1;
          end
        end

        // start a procedure, commands ahead of a reload
        S_IDLE: begin
          pin <= 3'd0;
          if (cmd_rate) begin
            busy <= 1'b1;
            switching <= 1'b1;
            rate_target <= rate_req;
            channel <= 2'd0;
            store_ce <= 1'b1;
            store_we <= 1'b0;
            store_addr <= {5'd0, rate_req, 1'b1};
            state <= S_LIVE_READ;
          end else if (cmd_train) begin
            busy <= 1'b1;
            channel <= cmd_data[1:0];
            kind <= cmd_data[3:2];
            write_baseline <= cmd_data[4];
            code <= {1'b0, train_start};
            step_size <= (train_step == 3'd0) ? 3'd1 : train_step;
            if (train_steps == 8'd0) begin
              steps_total <= 8'd1;
            end else if (train_steps > 8'd128) begin
              steps_total <= 8'd128;
            end else begin
              steps_total <= train_steps;
            end
            window_length <= (train_window == 16'd0) ? 16'd1 : train_window;
            scale <= train_scale;
            step_index <= 8'd0;
            found <= 8'd0;
            result <= '0;
            part_start <= 1'b1;
            part_we <= 1'b0;
            part_addr <= ADDR_OVERRIDE_EN;
            state <= S_ENABLE_READ;
          end else if (reload_want && !reg_claim) begin
            busy <= 1'b1;
            switching <= 1'b0;
            rate_target <= rate_req;
            channel <= reload_channel;
            ctl_wclk_reset_clear[reload_channel] <= 1'b1;
            data <= '0;
            part_start <= 1'b1;
            part_we <= 1'b1;
            part_addr <= ADDR_OVERRIDE_EN;
            state <= S_RELOAD_ENABLE;
          end
        end

        // Drop the overrides and close the window before the reload. A core
        // reset keeps them, and may have cut a sweep short.
        S_RELOAD_ENABLE: begin
          if (part_done) begin
            data <= CMD_WINDOW_CLOSE;
            part_start <= 1'b1;
            part_we <= 1'b1;
            part_addr <= ADDR_CMD;
            state <= S_RELOAD_CLOSE;
          end
        end

        S_RELOAD_CLOSE: begin
          if (part_done) begin
            store_ce <= 1'b1;
            store_we <= 1'b0;
            store_addr <= {channel, 3'd0, rate_target, 1'b1};
            state <= S_LIVE_READ;
          end
        end

        // preload SHADOW from the live state, else the baseline, else code 64
        S_LIVE_READ: begin
          state <= S_LIVE_DATA;
        end

        S_LIVE_DATA: begin
          if (store_rdata[63]) begin
            data <= store_rdata & CODES_MASK;
            part_start <= 1'b1;
            part_we <= 1'b1;
            part_addr <= ADDR_SHADOW + {3'd0, pin};
            state <= S_SHADOW;
          end else begin
            store_ce <= 1'b1;
            store_we <= 1'b0;
            store_addr <= {channel, pin, rate_target, 1'b0};
            state <= S_BASE_READ;
          end
        end

        S_BASE_READ: begin
          state <= S_BASE_DATA;
        end

        S_BASE_DATA: begin
          data <= store_rdata[63] ? (store_rdata & CODES_MASK) : CODES_RESET;
          part_start <= 1'b1;
          part_we <= 1'b1;
          part_addr <= ADDR_SHADOW + {3'd0, pin};
          state <= S_SHADOW;
        end

        S_SHADOW: begin
          if (part_done) begin
            if (pin == 3'd7) begin
              pin <= 3'd0;
              data <= switching ? CMD_FREEZE_SAVE : CMD_LOAD_RELEASE;
              part_start <= 1'b1;
              part_we <= 1'b1;
              part_addr <= ADDR_CMD;
              if (switching) begin
                state <= S_FREEZE;
              end else begin
                state <= S_LOAD;
              end
            end else begin
              pin <= pin + 3'd1;
              store_ce <= 1'b1;
              store_we <= 1'b0;
              store_addr <= {channel, pin + 3'd1, rate_target, 1'b1};
              state <= S_LIVE_READ;
            end
          end
        end

        // Keep freeze, rate change and release back to back, because the
        // adaptation halt is bounded in cycles of the new word clock.
        S_FREEZE: begin
          if (part_done) begin
            ctl_rate[channel] <= rate_target;
            state <= S_RATE;
          end
        end

        S_RATE: begin
          if (rate_reached) begin
            data <= CMD_LOAD_RELEASE;
            part_start <= 1'b1;
            part_we <= 1'b1;
            part_addr <= ADDR_CMD;
            state <= S_LOAD;
          end
        end

        S_LOAD: begin
          if (part_done) begin
            if (switching) begin
              part_start <= 1'b1;
              part_we <= 1'b0;
              part_addr <= ADDR_SAVE;
              state <= S_SAVE;
            end else begin
              busy <= 1'b0;
              state <= S_IDLE;
            end
          end
        end

        // store each valid saved state as the live state of the old rate
        S_SAVE: begin
          if (part_done) begin
            data <= part_rdata;
            if (part_rdata[63]) begin
              store_ce <= 1'b1;
              store_we <= 1'b1;
              store_addr <= {channel, pin, !rate_target, 1'b1};
              state <= S_SAVE_WRITE;
            end else if (pin == 3'd7) begin
              data <= CMD_INVALIDATE_SAVE;
              part_start <= 1'b1;
              part_we <= 1'b1;
              part_addr <= ADDR_CMD;
              state <= S_INVALIDATE;
            end else begin
              pin <= pin + 3'd1;
              part_start <= 1'b1;
              part_we <= 1'b0;
              part_addr <= ADDR_SAVE + {3'd0, pin + 3'd1};
            end
          end
        end

        S_SAVE_WRITE: begin
          if (pin == 3'd7) begin
            data <= CMD_INVALIDATE_SAVE;
            part_start <= 1'b1;
            part_we <= 1'b1;
            part_addr <= ADDR_CMD;
            state <= S_INVALIDATE;
          end else begin
            pin <= pin + 3'd1;
            part_start <= 1'b1;
            part_we <= 1'b0;
            part_addr <= ADDR_SAVE + {3'd0, pin + 3'd1};
            state <= S_SAVE;
          end
        end

        // move on to the next channel
        S_INVALIDATE: begin
          if (part_done) begin
            pin <= 3'd0;
            if (channel == 2'd3) begin
              busy <= 1'b0;
              state <= S_IDLE;
            end else begin
              channel <= channel + 2'd1;
              store_ce <= 1'b1;
              store_we <= 1'b0;
              store_addr <= {channel + 2'd1, 3'd0, rate_target, 1'b1};
              state <= S_LIVE_READ;
            end
          end
        end

        // enable the override of the swept code on all pins
        S_ENABLE_READ: begin
          if (part_done) begin
            data <= part_rdata | enable_mask;
            part_start <= 1'b1;
            part_we <= 1'b1;
            state <= S_ENABLE_WRITE;
          end
        end

        S_ENABLE_WRITE: begin
          if (part_done) begin
            part_start <= 1'b1;
            part_we <= 1'b0;
            part_addr <= ADDR_OVERRIDE;
            state <= S_OVERRIDE_READ;
          end
        end

        // set the step's code in OVERRIDE of every pin
        S_OVERRIDE_READ: begin
          if (part_done) begin
            data <= put_field(part_rdata, kind, code[6:0]);
            part_start <= 1'b1;
            part_we <= 1'b1;
            state <= S_OVERRIDE_WRITE;
          end
        end

        S_OVERRIDE_WRITE: begin
          if (part_done) begin
            if (pin == 3'd7) begin
              pin <= 3'd0;
              data <= CMD_WINDOW_OPEN;
              part_start <= 1'b1;
              part_we <= 1'b1;
              part_addr <= ADDR_CMD;
              state <= S_OPEN;
            end else begin
              pin <= pin + 3'd1;
              part_start <= 1'b1;
              part_we <= 1'b0;
              part_addr <= ADDR_OVERRIDE + {3'd0, pin + 3'd1};
              state <= S_OVERRIDE_READ;
            end
          end
        end

        // count over the window
        S_OPEN: begin
          if (part_done) begin
            window_count <= window_length;
            window_last <= (window_length == 16'd1);
            state <= S_WINDOW;
          end
        end

        S_WINDOW: begin
          if (window_last) begin
            data <= CMD_WINDOW_CLOSE;
            part_start <= 1'b1;
            part_we <= 1'b1;
            part_addr <= ADDR_CMD;
            state <= S_CLOSE;
          end else begin
            window_count <= window_count - 16'd1;
          end
        end

        S_CLOSE: begin
          if (part_done) begin
            part_start <= 1'b1;
            part_we <= 1'b0;
            part_addr <= ADDR_TRAIN;
            state <= S_COUNT_READ;
          end
        end

        // evaluate the counts of each pin
        S_COUNT_READ: begin
          if (part_done) begin
            count <= count_select;
            words <= part_rdata[63:48];
            state <= S_COUNT_SCALE;
          end
        end

        S_COUNT_SCALE: begin
          words_x5 <= {1'b0, words, 2'd0} + {3'd0, words};
          log_byte <= (count_scaled[15:8] != 8'd0) ? 8'hFF : count_scaled[7:0];
          state <= S_COUNT_MULTIPLY;
        end

        S_COUNT_MULTIPLY: begin
          words_x21 <= {1'b0, words, 4'd0} + {2'd0, words_x5};
          state <= S_COUNT_COMPARE;
        end

        S_COUNT_COMPARE: begin
          hit <= crossing & !found[pin];
          state <= S_COUNT_CHECK;
        end

        S_COUNT_CHECK: begin
          log_word <= {log_byte, log_word[63:8]};
          if (hit) begin
            found[pin] <= 1'b1;
            for (int p = 0; p < 8; p++) begin
              if (pin == 3'(p)) begin
                result[7*p +: 7] <= code[6:0];
              end
            end
          end
          if (pin == 3'd7) begin
            pin <= 3'd0;
            part_start <= 1'b1;
            part_we <= 1'b0;
            part_addr <= ADDR_OVERRIDE_EN;
            state <= S_VERIFY;
          end else begin
            pin <= pin + 3'd1;
            part_start <= 1'b1;
            part_we <= 1'b0;
            part_addr <= ADDR_TRAIN + {3'd0, pin + 3'd1};
            state <= S_COUNT_READ;
          end
        end

        // Stop the sweep without results once an override enable is gone. A
        // word-clock reset clears them, and the steps after it would measure
        // code 64.
        S_VERIFY: begin
          if (part_done) begin
            if ((part_rdata & enable_mask) == enable_mask) begin
              log_ce <= 1'b1;
              state <= S_LOG;
            end else begin
              found <= 8'd0;
              result <= '0;
              write_baseline <= 1'b0;
              data <= part_rdata & ~enable_mask;
              part_start <= 1'b1;
              part_we <= 1'b1;
              state <= S_DISABLE_WRITE;
            end
          end
        end

        // write the step's log entry and go to the next step
        S_LOG: begin
          step_index <= step_index + 8'd1;
          code <= code_next;
          part_start <= 1'b1;
          part_we <= 1'b0;
          if (last_step) begin
            part_addr <= ADDR_OVERRIDE_EN;
            state <= S_DISABLE_READ;
          end else begin
            part_addr <= ADDR_OVERRIDE;
            state <= S_OVERRIDE_READ;
          end
        end

        // clear the override enables again
        S_DISABLE_READ: begin
          if (part_done) begin
            data <= part_rdata & ~enable_mask;
            part_start <= 1'b1;
            part_we <= 1'b1;
            state <= S_DISABLE_WRITE;
          end
        end

        S_DISABLE_WRITE: begin
          if (part_done) begin
            busy <= write_baseline;
            if (write_baseline) begin
              state <= S_RESULT_NEXT;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        // write each found code into the baseline of the current rate
        S_RESULT_NEXT: begin
          if (found[pin]) begin
            store_ce <= 1'b1;
            store_we <= 1'b0;
            store_addr <= {channel, pin, rate_req, 1'b0};
            state <= S_RESULT_READ;
          end else if (pin == 3'd7) begin
            busy <= 1'b0;
            state <= S_IDLE;
          end else begin
            pin <= pin + 3'd1;
          end
        end

        S_RESULT_READ: begin
          state <= S_RESULT_DATA;
        end

        S_RESULT_DATA: begin
          data <= put_field(store_rdata, kind, pin_result) | {1'b1, 63'd0};
          store_ce <= 1'b1;
          store_we <= 1'b1;
          state <= S_RESULT_WRITE;
        end

        S_RESULT_WRITE: begin
          if (pin == 3'd7) begin
            busy <= 1'b0;
            state <= S_IDLE;
          end else begin
            pin <= pin + 3'd1;
            state <= S_RESULT_NEXT;
          end
        end

        default: begin
          busy <= 1'b0;
          state <= S_IDLE;
        end

      endcase
    end
  end

endmodule
