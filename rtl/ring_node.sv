// Daisy-chain ring node with the register bank and all requests to the sclk side.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        servo_enable,
  output logic [7:0]  tid_start,
  output logic [4:0]  tid_len,
  output logic [5:0]  tid_level,
  output logic [8:0]  f1_start,
  output logic [8:0]  f2_start,
  output logic [6:0]  field_len,
  output logic [2:0]  chevron_k,
  output logic [15:0] cons_limit,
  output logic        clear_req,
  input  logic        clear_ack,
  output logic        arm_req,
  input  logic        arm_ack,
  output logic        cap_req,
  output logic        cap_reader,
  output logic [7:0]  cap_word,
  input  logic        cap_ack,
  input  logic [63:0] cap_data,
  input  logic        servo_idle,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        sclk_up,
  input  logic        sclk_rst_n,
  output logic        reset_ack,
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [63:0] snap_counts,
  output logic        tab_req,
  output logic        tab_write,
  output logic [1:0]  tab_table,
  output logic [8:0]  tab_addr,
  output logic [31:0] tab_wdata,
  input  logic        tab_done,
  input  logic [31:0] tab_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4352_4B01;

  // SCLK TO RCLK SYNCHRONIZERS
  // Acknowledges come out of reset as 1, so no request is raised before the
  // synchronizer has shown the sclk side's real acknowledge low.
  logic clear_ack_sync;
  logic arm_ack_sync;
  logic cap_ack_sync;
  logic snap_ack_sync;
  logic servo_idle_sync;
  logic capture_busy_sync;
  logic capture_done_sync;
  logic sclk_up_sync;
  logic sclk_reset;

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_clear_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_arm_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm_ack),
    .q     (arm_ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_cap_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_ack),
    .q     (cap_ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_snap_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_servo_idle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (servo_idle),
    .q     (servo_idle_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_capture_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_busy),
    .q     (capture_busy_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_capture_done (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_done),
    .q     (capture_done_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_sclk_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sclk_up),
    .q     (sclk_up_sync)
  );

  // SCLK RESET HANDSHAKE
  // An sclk reset lasts here until the sclk side has taken an acknowledge raised after that
  // reset ended and this node has seen sclk_up again. The acknowledge is raised only while this
  // node sees sclk_up low and every request is low, so the sclk side never takes a request from
  // before its reset. ack_held is this node's copy, which keeps SCLK_RESET up until sclk_up has
  // been seen high. reset_ack, the copy sent to the sclk side, is also cleared by the sclk side's
  // own reset, so an acknowledge raised for an earlier reset never reaches it: after every sclk
  // reset, however short, sclk_up stays low until this node has seen it low. reset_ack feeds
  // only the sclk side's synchronizer, so its clear never reaches this node's logic.
  logic requests_low;
  logic ack_next;
  logic ack_held;
  logic ack_rst_n;

  assign requests_low = !clear_req && !arm_req && !cap_req && !snap_req;
  assign ack_next     = !sclk_up_sync && requests_low;
  assign ack_rst_n    = rst_n && sclk_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_next;
    end
  end

  always_ff @(posedge clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= ack_next;
    end
  end

  assign sclk_reset = !sclk_up_sync || ack_held;

  // CAPTURE PAIR
  // CAPTURE_BUSY and CAPTURE_DONE change together at the sclk side, and their two
  // synchronizers can resolve a change an edge apart. The pair is taken only once both
  // have shown it at two successive edges.
  logic [1:0] capture_seen;
  logic [1:0] capture_pair;  // {CAPTURE_DONE, CAPTURE_BUSY}

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_seen <= 2'b00;
      capture_pair <= 2'b00;
    end else begin
      capture_seen <= {capture_done_sync, capture_busy_sync};
      if ({capture_done_sync, capture_busy_sync} == capture_seen) begin
        capture_pair <= capture_seen;
      end
    end
  end

  // FRAME STATE
  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    EXECUTE,
    TABLE,
    CAPTURE,
    SEND
  } state_t;

  state_t      state;
  logic [55:0] frame;    // bytes 0 to 6, byte 0 on top
  logic [7:0]  parity;   // running xor, received or sent
  logic [2:0]  count;    // bytes received or sent
  logic        discard;  // waiting for ring_in_valid low

  logic [2:0]  hop;
  logic        done_bit;
  logic        op_write;
  logic [15:0] address;
  logic [31:0] data;

  assign hop      = frame[54:52];
  assign done_bit = frame[51];
  assign op_write = frame[48];
  assign address  = frame[47:32];
  assign data     = frame[31:0];

  // RECEIVER
  logic busy;
  logic frame_start;
  logic first_ok;
  logic receive_byte;
  logic last_byte;
  logic check_ok;
  logic frame_end;
  logic forward;
  logic execute;
  logic bad_first;
  logic bad_check;
  logic cut_short;
  logic overrun;

  assign busy         = (state == EXECUTE) || (state == TABLE) || (state == CAPTURE) || (state == SEND);
  assign frame_start  = (state == IDLE) && ring_in_valid && !discard;
  assign first_ok     = ring_in_data[7] && (ring_in_data[1] ^ ring_in_data[0]);
  assign receive_byte = (state == RECEIVE) && (count != 3'd7);
  assign last_byte    = (state == RECEIVE) && (count == 3'd7) && ring_in_valid;
  assign check_ok     = ring_in_data == parity;
  assign frame_end    = last_byte && check_ok;
  assign forward      = frame_end && (done_bit || (hop != 3'd0));
  assign execute      = frame_end && !forward;
  assign bad_first    = frame_start && !first_ok;
  assign bad_check    = last_byte && !check_ok;
  assign cut_short    = (state == RECEIVE) && !ring_in_valid;
  assign overrun      = busy && ring_in_valid && !discard;

  // ADDRESS DECODE
  logic register_space;
  logic is_control;
  logic is_status;
  logic is_window;
  logic is_counter;
  logic is_table;
  logic is_capture;
  logic is_mapped;
  logic read_only;

  assign register_space = address[15:4] == 12'h000;
  assign is_control     = register_space && (address[3:0] == 4'd1);
  assign is_status      = register_space && (address[3:0] == 4'd2);
  assign is_window      = register_space && (address[3:0] >= 4'd3) && (address[3:0] <= 4'd5);
  assign is_counter     = register_space && (address[3:0] >= 4'd6) && (address[3:0] <= 4'd9);
  assign is_table       = address[15:11] == 5'b00010;
  assign is_capture     = address[15:10] == 6'b001000;
  assign is_mapped      = (register_space && (address[3:0] <= 4'd9)) || is_table || is_capture;
  assign read_only      = (register_space && (address[3:0] == 4'd0)) || is_counter || is_capture;

  // WINDOW RULES
  logic [8:0] tid_end;
  logic [9:0] f1_end;
  logic [9:0] f2_end;
  logic       windows_ok;

  assign tid_end = {1'b0, tid_start} + {4'd0, tid_len};
  assign f1_end  = {1'b0, f1_start} + {3'd0, field_len};
  assign f2_end  = {1'b0, f2_start} + {3'd0, field_len};

  assign windows_ok = (tid_start >= 8'd16)
                   && (tid_len >= 5'd1) && (tid_len <= 5'd20)
                   && (f1_start >= tid_end)
                   && (field_len >= 7'd4) && (field_len <= 7'd64)
                   && ({1'b0, f2_start} >= f1_end)
                   && (f2_end <= 10'd511);

  // ACCESS CHECKS
  logic servo_en;
  logic write_allowed;
  logic control_write;
  logic command_write;
  logic address_error;
  logic write_refused;
  logic config_error;
  logic command_error;
  logic table_access;
  logic capture_access;
  logic access_error;

  assign write_allowed  = !servo_en && (servo_idle_sync || sclk_reset);
  assign control_write  = op_write && is_control;
  assign command_write  = control_write && (data[1] || data[2]);
  assign address_error  = !is_mapped || (op_write && read_only);
  assign write_refused  = op_write && (is_window || is_table) && !write_allowed;
  assign config_error   = control_write && data[0] && !windows_ok;
  assign command_error  = sclk_reset && (command_write || (is_capture && !op_write));
  assign table_access   = is_table && !write_refused;
  assign capture_access = is_capture && !op_write && !sclk_reset;
  assign access_error   = address_error || write_refused || config_error || command_error;

  // ACCESS COMPLETION
  logic        complete;
  logic        response_error;
  logic [31:0] register_value;
  logic [31:0] result;

  assign complete = ((state == EXECUTE) && !table_access && !capture_access)
                 || ((state == TABLE) && tab_done)
                 || ((state == CAPTURE) && (sclk_reset || (cap_req && cap_ack_sync)));

  assign response_error = ((state == EXECUTE) && access_error) || ((state == CAPTURE) && sclk_reset);

  // REGISTER READ
  logic        arm_pending;
  logic        clear_pending;
  logic [5:0]  sticky;     // STATUS bits 13:8
  logic [63:0] counts;     // last counter snapshot

  always_comb begin
    register_value = 32'd0;
    if (register_space) begin
      case (address[3:0])
        4'd0: register_value = ID_VALUE;
        4'd1: register_value = {29'd0, clear_pending, arm_pending, servo_en};
        4'd2: register_value = {18'd0, sticky, 4'd0, capture_pair, sclk_reset, servo_idle_sync};
        4'd3: register_value = {10'd0, tid_level, 3'd0, tid_len, tid_start};
        4'd4: register_value = {7'd0, f2_start, 7'd0, f1_start};
        4'd5: register_value = {cons_limit, 5'd0, chevron_k, 1'b0, field_len};
        4'd6: register_value = {16'd0, counts[15:0]};
        4'd7: register_value = {16'd0, counts[31:16]};
        4'd8: register_value = {16'd0, counts[47:32]};
        4'd9: register_value = {16'd0, counts[63:48]};
        default: register_value = 32'd0;
      endcase
    end
  end

  always_comb begin
    if (state == CAPTURE) begin
      if (sclk_reset) begin
        result = 32'd0;
      end else begin
        result = address[0] ? cap_data[63:32] : cap_data[31:0];
      end
    end else if (op_write) begin
      result = data;
    end else if (state == TABLE) begin
      result = tab_rdata;
    end else begin
      result = register_value;
    end
  end

  // TRANSMITTER
  logic       send_start;
  logic [7:0] forward_header;
  logic [7:0] response_header;
  logic [7:0] first_out;

  assign send_start      = forward || complete;
  assign forward_header  = {frame[55], done_bit ? hop : hop - 3'd1, frame[51:48]};
  assign response_header = {1'b1, 3'd0, 1'b1, response_error, frame[49:48]};
  assign first_out       = forward ? forward_header : response_header;

  // FRAME CONTROL
  logic [55:0] shifted;

  assign shifted = {frame[47:0], ring_in_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      frame          <= 56'd0;
      parity         <= 8'd0;
      count          <= 3'd0;
      discard        <= 1'b0;
      ring_out_data  <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        discard <= 1'b0;
      end else if (bad_first || bad_check || overrun) begin
        discard <= 1'b1;
      end

      if (complete) begin
        frame <= {shifted[55:40], result, shifted[7:0]};
      end else if (frame_start || receive_byte || forward || ((state == SEND) && (count != 3'd0) && (count != 3'd7))) begin
        frame <= shifted;
      end

      if (frame_start) begin
        parity <= ring_in_data;
      end else if (receive_byte) begin
        parity <= parity ^ ring_in_data;
      end else if (send_start) begin
        parity <= first_out;
      end else if ((state == SEND) && (count != 3'd0)) begin
        parity <= parity ^ frame[55:48];
      end

      if (frame_start || send_start) begin
        count <= 3'd1;
      end else if ((state == RECEIVE) || (state == SEND)) begin
        count <= count + 3'd1;
      end

      if (send_start) begin
        ring_out_data <= first_out;
      end else if ((state == SEND) && (count != 3'd0)) begin
        ring_out_data <= (count == 3'd7) ? parity : frame[55:48];
      end

      ring_out_valid <= send_start || ((state == SEND) && (count != 3'd0));

      case (state)
        IDLE: begin
          if (frame_start && first_ok) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!ring_in_valid || bad_check) begin
            state <= IDLE;
          end else if (forward) begin
            state <= SEND;
          end else if (execute) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (table_access) begin
            state <= TABLE;
          end else if (capture_access) begin
            state <= CAPTURE;
          end else begin
            state <= SEND;
          end
        end
        TABLE: begin
          if (complete) begin
            state <= SEND;
          end
        end
        CAPTURE: begin
          if (complete) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (count == 3'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION REGISTERS
  logic register_write;

  assign register_write = (state == EXECUTE) && op_write && !write_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      servo_en   <= 1'b0;
      tid_start  <= 8'd0;
      tid_len    <= 5'd0;
      tid_level  <= 6'd0;
      f1_start   <= 9'd0;
      f2_start   <= 9'd0;
      field_len  <= 7'd0;
      chevron_k  <= 3'd0;
      cons_limit <= 16'd0;
    end else if (register_write && register_space) begin
      case (address[3:0])
        4'd1: begin
          if (!config_error) begin
            servo_en <= data[0];
          end
        end
        4'd3: begin
          tid_start <= data[7:0];
          tid_len   <= data[12:8];
          tid_level <= data[21:16];
        end
        4'd4: begin
          f1_start <= data[8:0];
          f2_start <= data[24:16];
        end
        4'd5: begin
          field_len  <= data[6:0];
          chevron_k  <= data[10:8];
          cons_limit <= data[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign servo_enable = servo_en;

  // STATUS
  logic [5:0] sticky_set;
  logic [5:0] sticky_clear;
  logic       arm_write;
  logic       clear_write;

  assign arm_write   = (state == EXECUTE) && control_write && data[1];
  assign clear_write = (state == EXECUTE) && control_write && data[2];

  assign sticky_set[0] = (state == EXECUTE) && write_refused;
  assign sticky_set[1] = bad_first || bad_check || cut_short;
  assign sticky_set[2] = overrun;
  assign sticky_set[3] = ((state == EXECUTE) && command_error)
                      || ((state == CAPTURE) && sclk_reset)
                      || (sclk_reset && (arm_pending || clear_pending));
  assign sticky_set[4] = (state == EXECUTE) && config_error;
  assign sticky_set[5] = (state == EXECUTE) && address_error;

  assign sticky_clear = ((state == EXECUTE) && op_write && is_status) ? data[13:8] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 6'd0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  // COMMANDS
  // A command stays pending until its acknowledge is seen. The request is
  // raised only while the synchronized acknowledge is low, which completes
  // the previous handshake first. Entering sclk reset drops both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pending   <= 1'b0;
      arm_req       <= 1'b0;
      clear_pending <= 1'b0;
      clear_req     <= 1'b0;
    end else begin
      if (sclk_reset) begin
        arm_pending <= 1'b0;
      end else if (arm_write) begin
        arm_pending <= 1'b1;
      end else if (arm_req && arm_ack_sync) begin
        arm_pending <= 1'b0;
      end
      arm_req <= arm_pending && !arm_ack_sync && !sclk_reset;

      if (sclk_reset) begin
        clear_pending <= 1'b0;
      end else if (clear_write) begin
        clear_pending <= 1'b1;
      end else if (clear_req && clear_ack_sync) begin
        clear_pending <= 1'b0;
      end
      clear_req <= clear_pending && !clear_ack_sync && !sclk_reset;
    end
  end

  // CAPTURE READ REQUEST
  // Reader and word have no reset, so a ring reset never moves the macro address
  // while the sclk side still holds the synchronized request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_req <= 1'b0;
    end else begin
      cap_req <= (state == CAPTURE) && !sclk_reset && !cap_ack_sync;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && capture_access) begin
      cap_reader <= address[9];
      cap_word   <= address[8:1];
    end
  end

  // COUNTER SNAPSHOT
  // The snapshot request runs as a free loop, one handshake after another, and
  // stops while the sclk side is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
      counts   <= 64'd0;
    end else begin
      snap_req <= !snap_ack_sync && !sclk_reset;
      if (snap_req && snap_ack_sync) begin
        counts <= snap_counts;
      end
    end
  end

  // TABLE PORT A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_req <= 1'b0;
    end else begin
      tab_req <= (state == EXECUTE) && table_access;
    end
  end

  assign tab_write = op_write;
  assign tab_table = address[10:9];
  assign tab_addr  = address[8:0];
  assign tab_wdata = data;

`ifndef SYNTHESIS
  // CAPTURE PAIR CHECK
  // A change of both bits may reach the two synchronizers' outputs an edge apart,
  // so STATUS takes it only as a pair that both showed at the edge before.
  logic [1:0] status_pair;
  logic [1:0] pair_before;
  logic [1:0] sync_before;

  assign status_pair = capture_pair;

  always @(negedge clk) begin
    if (rst_n && ((status_pair ^ pair_before) == 2'b11)) begin
      assert (status_pair == sync_before)
        else $error("STATUS capture pair %b taken before both synchronizers held it", status_pair);
    end
    pair_before = status_pair;
    sync_before = {capture_done_sync, capture_busy_sync};
  end
`endif

endmodule
