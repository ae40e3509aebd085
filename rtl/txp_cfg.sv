// =============================================================================
// txp_cfg.sv
// Register access, commands and initialization sweep
// =============================================================================

module txp_cfg (
  input  logic        clk,
  input  logic        reset_n,

  // Initialization sweep
  output logic        sweep_busy,
  output logic [7:0]  sweep_line,

  // Ring handshake, core side
  input  logic        request,
  input  logic [24:0] access_hold,
  output logic        acknowledge,
  output logic [15:0] read_hold,

  // Settings
  output logic [1:0]  engine,
  output logic [15:0] tick_period,

  // Configuration slot
  output logic        config_valid,
  input  logic        config_taken,
  output logic [1:0]  config_kind,
  output logic [7:0]  config_line,
  output logic [3:0]  config_lane,
  output logic [15:0] config_index,
  output logic [3:0]  config_size,
  input  logic        config_done,

  // Descriptor offered at the fetch port
  input  logic        offer_valid,
  input  logic [11:0] offer_queue,

  // Poll scheduler commands
  output logic        swap_request,
  output logic        release_valid,
  output logic [7:0]  release_line,
  output logic        stale_mark,
  output logic [7:0]  stale_line,
  output logic        schedule_write,
  output logic [7:0]  schedule_write_line,
  output logic [63:0] schedule_write_data,

  // Status and counters
  input  logic        active_schedule,
  input  logic        swap_done,
  input  logic        release_line_lost,
  input  logic [15:0] count_unexpected,
  input  logic [15:0] count_stale,
  input  logic [15:0] count_timeout,
  input  logic [15:0] count_late,
  input  logic [7:0]  lost_line,
  input  logic        div_sync_mismatch,
  output logic        mismatch_clear
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_ENGINE      = 8'h01;
  localparam logic [7:0] ADDRESS_QUEUE       = 8'h02;
  localparam logic [7:0] ADDRESS_INDEX       = 8'h03;
  localparam logic [7:0] ADDRESS_SIZE        = 8'h04;
  localparam logic [7:0] ADDRESS_COMMAND     = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h06;
  localparam logic [7:0] ADDRESS_SCHED_LINE  = 8'h07;
  localparam logic [7:0] ADDRESS_SCHED_DATA0 = 8'h08;
  localparam logic [7:0] ADDRESS_SCHED_DATA1 = 8'h09;
  localparam logic [7:0] ADDRESS_SCHED_DATA2 = 8'h0A;
  localparam logic [7:0] ADDRESS_SCHED_DATA3 = 8'h0B;
  localparam logic [7:0] ADDRESS_TICK        = 8'h0C;
  localparam logic [7:0] ADDRESS_UNEXPECTED  = 8'h10;
  localparam logic [7:0] ADDRESS_STALE       = 8'h11;
  localparam logic [7:0] ADDRESS_TIMEOUT     = 8'h12;
  localparam logic [7:0] ADDRESS_LATE        = 8'h13;
  localparam logic [7:0] ADDRESS_LOST_LINE   = 8'h14;

  localparam logic [15:0] ID_VALUE   = 16'h7A01;
  localparam logic [15:0] TICK_RESET = 16'h1000;

  localparam logic [2:0] COMMAND_ACTIVATE    = 3'd1;
  localparam logic [2:0] COMMAND_DEACTIVATE  = 3'd2;
  localparam logic [2:0] COMMAND_RING_SIZE   = 3'd3;
  localparam logic [2:0] COMMAND_RELEASE     = 3'd4;
  localparam logic [2:0] COMMAND_SWAP        = 3'd5;
  localparam logic [2:0] COMMAND_SCHED_WRITE = 3'd6;

  localparam logic [3:0] LARGEST_SIZE_CODE = 4'd14;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_busy <= 1'b1;
      sweep_line <= '0;
    end else if (sweep_busy) begin
      sweep_line <= sweep_line + 8'd1;
      if (sweep_line == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request synchronizer and access capture
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURED,
    STATE_SLOT_WAIT,
    STATE_PORT_WAIT,
    STATE_COMMAND_WAIT,
    STATE_ACKNOWLEDGED
  } access_state_t;

  access_state_t state;
  logic          request_synced;
  logic          access_read;
  logic [7:0]    access_address;
  logic [15:0]   access_data;

  txp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  // The held access is sampled only while the synchronized request is high and
  // the access is new, so it has been stable for two cycles or more.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_read    <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (state == STATE_IDLE && request_synced) begin
      access_read    <= access_hold[24];
      access_address <= access_hold[23:16];
      access_data    <= access_hold[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic [11:0] queue;
  logic [15:0] index;
  logic [3:0]  size;
  logic [7:0]  sched_line;
  logic [63:0] sched_data;
  logic        command_rejected;
  logic [15:0] status;
  logic [15:0] read_value;

  logic       perform;
  logic       write_register;
  logic       write_command;
  logic [2:0] command;
  logic       size_bad;
  logic       needs_slot;
  logic       command_rejected_now;

  assign perform        = (state == STATE_CAPTURED) & request_synced & ~sweep_busy;
  assign write_register = perform & ~access_read;
  assign write_command  = write_register & (access_address == ADDRESS_COMMAND);
  assign command        = access_data[2:0];
  assign size_bad       = (size > LARGEST_SIZE_CODE);

  always_comb begin
    case (command)
      COMMAND_ACTIVATE:   command_rejected_now = size_bad;
      COMMAND_RING_SIZE:  command_rejected_now = size_bad;
      COMMAND_RELEASE:    command_rejected_now = ~release_line_lost;
      default:            command_rejected_now = 1'b0;
    endcase
  end

  always_comb begin
    case (command)
      COMMAND_ACTIVATE:   needs_slot = ~size_bad;
      COMMAND_DEACTIVATE: needs_slot = 1'b1;
      COMMAND_RING_SIZE:  needs_slot = ~size_bad;
      default:            needs_slot = 1'b0;
    endcase
  end

  assign status = {11'b0, command_rejected, 1'b0, active_schedule, div_sync_mismatch, 1'b0};

  always_comb begin
    case (access_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_ENGINE:      read_value = {14'b0, engine};
      ADDRESS_QUEUE:       read_value = {4'b0, queue};
      ADDRESS_INDEX:       read_value = index;
      ADDRESS_SIZE:        read_value = {12'b0, size};
      ADDRESS_STATUS:      read_value = status;
      ADDRESS_SCHED_LINE:  read_value = {8'b0, sched_line};
      ADDRESS_SCHED_DATA0: read_value = sched_data[15:0];
      ADDRESS_SCHED_DATA1: read_value = sched_data[31:16];
      ADDRESS_SCHED_DATA2: read_value = sched_data[47:32];
      ADDRESS_SCHED_DATA3: read_value = sched_data[63:48];
      ADDRESS_TICK:        read_value = tick_period;
      ADDRESS_UNEXPECTED:  read_value = count_unexpected;
      ADDRESS_STALE:       read_value = count_stale;
      ADDRESS_TIMEOUT:     read_value = count_timeout;
      ADDRESS_LATE:        read_value = count_late;
      ADDRESS_LOST_LINE:   read_value = {8'b0, lost_line};
      default:             read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine      <= '0;
      queue       <= '0;
      index       <= '0;
      size        <= '0;
      sched_line  <= '0;
      sched_data  <= '0;
      tick_period <= TICK_RESET;
    end else if (write_register) begin
      case (access_address)
        ADDRESS_ENGINE:      engine            <= access_data[1:0];
        ADDRESS_QUEUE:       queue             <= access_data[11:0];
        ADDRESS_INDEX:       index             <= access_data;
        ADDRESS_SIZE:        size              <= access_data[3:0];
        ADDRESS_SCHED_LINE:  sched_line        <= access_data[7:0];
        ADDRESS_SCHED_DATA0: sched_data[15:0]  <= access_data;
        ADDRESS_SCHED_DATA1: sched_data[31:16] <= access_data;
        ADDRESS_SCHED_DATA2: sched_data[47:32] <= access_data;
        ADDRESS_SCHED_DATA3: sched_data[63:48] <= access_data;
        ADDRESS_TICK:        tick_period       <= access_data;
        default:             ;
      endcase
    end
  end

  // A set and a clear cannot meet, because one access is performed at a time.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_rejected <= 1'b0;
    end else if (write_command && command_rejected_now) begin
      command_rejected <= 1'b1;
    end else if (write_register && access_address == ADDRESS_STATUS && access_data[4]) begin
      command_rejected <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Command pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_request   <= 1'b0;
      release_valid  <= 1'b0;
      schedule_write <= 1'b0;
      mismatch_clear <= 1'b0;
    end else begin
      swap_request   <= write_command & (command == COMMAND_SWAP);
      release_valid  <= write_command & (command == COMMAND_RELEASE) & release_line_lost;
      schedule_write <= write_command & (command == COMMAND_SCHED_WRITE);
      mismatch_clear <= write_register & (access_address == ADDRESS_STATUS) & access_data[1];
    end
  end

  // An activation or deactivation marks its line stale at the slot's first
  // edge, when the slot arbiter takes the command.
  assign stale_mark = config_taken & (config_kind != COMMAND_RING_SIZE[1:0]);

  // QUEUE, INDEX and SIZE cannot change while a command is in flight, because
  // the ring carries one access at a time, so the registers drive the slot.
  assign config_line         = queue[11:4];
  assign config_lane         = queue[3:0];
  assign config_index        = index;
  assign config_size         = size;
  assign release_line        = queue[11:4];
  assign stale_line          = queue[11:4];
  assign schedule_write_line = sched_line;
  assign schedule_write_data = sched_data;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic access_abandoned;
  logic access_dropped;
  logic swap_waiting;
  logic offer_blocks;

  assign access_dropped = access_abandoned | ~request_synced;
  assign offer_blocks   = offer_valid & (offer_queue == queue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= STATE_IDLE;
      acknowledge  <= 1'b0;
      config_valid <= 1'b0;
      config_kind  <= '0;
      swap_waiting <= 1'b0;
    end else begin
      case (state)
        STATE_CAPTURED: begin
          if (!request_synced) begin
            state <= STATE_IDLE;
          end else if (perform && write_command && needs_slot) begin
            state        <= STATE_SLOT_WAIT;
            config_valid <= 1'b1;
            config_kind  <= command[1:0];
          end else if (perform && write_command
                       && (command == COMMAND_SWAP || command == COMMAND_SCHED_WRITE)) begin
            state        <= STATE_COMMAND_WAIT;
            swap_waiting <= (command == COMMAND_SWAP);
          end else if (perform) begin
            state       <= STATE_ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end
        end

        STATE_SLOT_WAIT: begin
          if (config_taken) begin
            config_valid <= 1'b0;
          end
          if (config_done && config_kind == COMMAND_RING_SIZE[1:0]) begin
            state <= access_dropped ? STATE_IDLE : STATE_ACKNOWLEDGED;
            acknowledge <= ~access_dropped;
          end else if (config_done) begin
            state <= STATE_PORT_WAIT;
          end
        end

        // Activations and deactivations are acknowledged once the port offers
        // nothing of their queue, so no descriptor of the old ring follows.
        STATE_PORT_WAIT: begin
          if (!offer_blocks) begin
            state       <= access_dropped ? STATE_IDLE : STATE_ACKNOWLEDGED;
            acknowledge <= ~access_dropped;
          end
        end

        // A swap is acknowledged at the wrap, a schedule write once the macro
        // has been written.
        STATE_COMMAND_WAIT: begin
          if (swap_waiting ? swap_done : !schedule_write) begin
            state       <= access_dropped ? STATE_IDLE : STATE_ACKNOWLEDGED;
            acknowledge <= ~access_dropped;
          end
        end

        STATE_ACKNOWLEDGED: begin
          if (!request_synced) begin
            state       <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          if (request_synced) begin
            state <= STATE_CAPTURED;
          end
        end
      endcase
    end
  end

  // A ring reset can drop the request and raise a new one while a command
  // waits for its slot. The command still completes, but is not acknowledged.
  always_ff @(posedge clk) begin
    if (!reset_n || state == STATE_IDLE) begin
      access_abandoned <= 1'b0;
    end else if (!request_synced) begin
      access_abandoned <= 1'b1;
    end
  end

  // The read data has no reset and loads only with the acknowledge of a read,
  // so a core reset during the ring side's sampling cannot change a reply.
  always_ff @(posedge clk) begin
    if (perform && access_read) begin
      read_hold <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_taken_waits: assert property (@(posedge clk) disable iff (!reset_n)
    config_taken |-> config_valid);

  a_done_waits: assert property (@(posedge clk) disable iff (!reset_n)
    config_done |-> state == STATE_SLOT_WAIT && !config_valid);

endmodule
