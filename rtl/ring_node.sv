module ring_node (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [255:0] counter_values,
  output logic [2:0]   retire_limit,
  output logic         counter_enable,
  output logic         counter_clear,
  output logic         mode_ready
);

  localparam logic [7:0] IDENTITY = 8'h48;
  localparam logic [1:0] OPERATION_READ = 2'b00;
  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] STATUS_OPEN = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_MODE = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_BUFFER_FIRST = 8'h10;
  localparam logic [7:0] ADDRESS_BUFFER_LAST = 8'h2f;

  // counter clear off, counters on, four retirements per cycle
  localparam logic [4:0] MODE_DEFAULT = 5'b01100;

  logic [1:0]   byte_position;
  logic         header_byte;
  logic         address_byte;
  logic         data_byte;
  logic [3:0]   hop_count;
  logic [1:0]   operation;
  logic [1:0]   status;
  logic         take_frame;
  logic         reserved_operation;
  logic [7:0]   header_out;
  logic         frame_taken;
  logic [1:0]   frame_operation;
  logic [7:0]   register_address;
  logic         register_write;
  logic         buffer_hit;
  logic [4:0]   buffer_index;
  logic [7:0]   buffer_byte;
  logic [7:0]   read_data;
  logic [7:0]   out_data;

  logic [4:0]   mode_register;
  logic         mode_pending;
  logic         mode_loaded;
  logic         mode_request;
  logic [4:0]   mode_word;
  logic         mode_idle;
  logic         mode_busy;
  logic         mode_start;
  logic [2:0]   limit_normalized;

  logic         snapshot_request;
  logic [1:0]   snapshot_tail;
  logic         snapshot_complete;
  logic         snapshot_overlap;
  logic         snapshot_busy;
  logic         snapshot_watch;
  logic         snapshot_start;
  logic         snapshot_copy;
  logic [255:0] snapshot_buffer;

  logic         mode_acknowledge_sync;
  logic         snapshot_acknowledge_sync;
  logic         core_reset_sync;
  logic         core_mode_ready_sync;

  logic         mode_request_sync;
  logic         mode_acknowledge;
  logic         snapshot_request_sync;
  logic         snapshot_acknowledge;
  logic [255:0] snapshot_holding;

  // frame position, resynchronized by any byte with valid low
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_position <= 2'd0;
    end else if (!ring_in_valid || byte_position == 2'd2) begin
      byte_position <= 2'd0;
    end else begin
      byte_position <= byte_position + 2'd1;
    end
  end

  assign header_byte = ring_in_valid && byte_position == 2'd0;
  assign address_byte = ring_in_valid && byte_position == 2'd1;
  assign data_byte = ring_in_valid && byte_position == 2'd2;

  // header rewrite
  assign hop_count = ring_in_data[7:4];
  assign operation = ring_in_data[3:2];
  assign status = ring_in_data[1:0];
  assign take_frame = hop_count == 4'd0 && status == STATUS_OPEN;
  assign reserved_operation = operation[1];

  always_comb begin
    header_out = ring_in_data;
    if (status == STATUS_OPEN && hop_count != 4'd0) begin
      header_out = {hop_count - 4'd1, operation, STATUS_OPEN};
    end
    if (take_frame) begin
      header_out = {hop_count, operation, reserved_operation ? STATUS_ERROR : STATUS_DONE};
    end
  end

  // taken frame and its address
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_taken <= 1'b0;
      frame_operation <= OPERATION_READ;
      register_address <= 8'h00;
    end else begin
      if (header_byte) begin
        frame_taken <= take_frame;
        frame_operation <= operation;
      end
      if (address_byte && frame_taken) begin
        register_address <= ring_in_data;
      end
    end
  end

  assign register_write = data_byte && frame_taken && frame_operation == OPERATION_WRITE;

  // register map
  assign buffer_hit = register_address >= ADDRESS_BUFFER_FIRST && register_address <= ADDRESS_BUFFER_LAST;
  assign buffer_index = register_address[4:0] - ADDRESS_BUFFER_FIRST[4:0];
  assign buffer_byte = snapshot_buffer[8*buffer_index +: 8];

  always_comb begin
    case (register_address)
      ADDRESS_IDENTITY: read_data = IDENTITY;
      ADDRESS_MODE: read_data = {3'b000, mode_register};
      ADDRESS_CONTROL: read_data = {3'b000, core_reset_sync, mode_busy, snapshot_overlap, snapshot_complete, snapshot_busy};
      default: read_data = buffer_hit ? buffer_byte : 8'h00;
    endcase
  end

  always_comb begin
    out_data = ring_in_data;
    if (header_byte) begin
      out_data = header_out;
    end
    if (data_byte && frame_taken && frame_operation == OPERATION_READ) begin
      out_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_data;
    end
  end

  // mode register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mode_register <= MODE_DEFAULT;
    end else if (register_write && register_address == ADDRESS_MODE) begin
      mode_register <= ring_in_data[4:0];
    end
  end

  // mode transfer, ring side
  // the word is loaded one ring cycle before the request rises and is held
  // until the acknowledge has fallen, so the core copies a settled word
  assign limit_normalized = (mode_register[2:0] == 3'd0 || mode_register[2:0] > 3'd4) ? 3'd4 : mode_register[2:0];
  assign mode_idle = !mode_loaded && !mode_request && !mode_acknowledge_sync;
  assign mode_busy = mode_pending || !mode_idle;

  // after its reset the core asks for the word by holding mode_ready low
  assign mode_start = mode_idle && (mode_pending || !core_mode_ready_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mode_pending <= 1'b1;
      mode_loaded <= 1'b0;
      mode_request <= 1'b0;
      mode_word <= MODE_DEFAULT;
    end else begin
      if (register_write && register_address == ADDRESS_MODE) begin
        mode_pending <= 1'b1;
      end else if (mode_start) begin
        mode_pending <= 1'b0;
      end
      mode_loaded <= mode_start;
      if (mode_start) begin
        mode_word <= {mode_register[4:3], limit_normalized};
      end
      if (mode_loaded) begin
        mode_request <= 1'b1;
      end else if (mode_acknowledge_sync) begin
        mode_request <= 1'b0;
      end
    end
  end

  // snapshot, ring side
  assign snapshot_watch = snapshot_request || snapshot_tail != 2'd0;
  assign snapshot_busy = snapshot_watch || snapshot_acknowledge_sync;
  assign snapshot_start = register_write && register_address == ADDRESS_CONTROL && ring_in_data[0] && !snapshot_busy;
  assign snapshot_copy = snapshot_request && snapshot_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_request <= 1'b0;
      snapshot_tail <= 2'd0;
      snapshot_complete <= 1'b0;
      snapshot_overlap <= 1'b0;
    end else begin
      if (snapshot_start) begin
        snapshot_request <= !core_reset_sync;
      end else if (snapshot_copy) begin
        snapshot_request <= 1'b0;
      end

      if (snapshot_copy) begin
        snapshot_tail <= 2'd2;
      end else if (snapshot_tail != 2'd0) begin
        snapshot_tail <= snapshot_tail - 2'd1;
      end

      if (snapshot_start) begin
        snapshot_complete <= core_reset_sync;
      end else if (snapshot_copy) begin
        snapshot_complete <= 1'b1;
      end

      if (snapshot_start) begin
        snapshot_overlap <= core_reset_sync;
      end else if (snapshot_watch && (core_reset_sync || !core_mode_ready_sync)) begin
        snapshot_overlap <= 1'b1;
      end
    end
  end

  // the holding register is stable from the acknowledge until the request falls;
  // a snapshot started while the core is in reset completes at once with zeros,
  // because the holding register may never have been written
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_buffer <= '0;
    end else if (snapshot_start && core_reset_sync) begin
      snapshot_buffer <= '0;
    end else if (snapshot_copy) begin
      snapshot_buffer <= snapshot_holding;
    end
  end

  // into the ring domain
  bit_synchronizer u_mode_acknowledge_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (mode_acknowledge),
    .data_out (mode_acknowledge_sync)
  );

  bit_synchronizer u_snapshot_acknowledge_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  bit_synchronizer u_core_reset_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (rst),
    .data_out (core_reset_sync)
  );

  bit_synchronizer u_core_mode_ready_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (mode_ready),
    .data_out (core_mode_ready_sync)
  );

  // into the core domain
  bit_synchronizer u_mode_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (mode_request),
    .data_out (mode_request_sync)
  );

  bit_synchronizer u_snapshot_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  // mode transfer, core side
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_acknowledge <= 1'b0;
      mode_ready <= 1'b0;
      retire_limit <= 3'd4;
      counter_enable <= 1'b1;
      counter_clear <= 1'b0;
    end else if (mode_request_sync && !mode_acknowledge) begin
      mode_acknowledge <= 1'b1;
      mode_ready <= 1'b1;
      retire_limit <= mode_word[2:0];
      counter_enable <= mode_word[3];
      counter_clear <= mode_word[4];
    end else if (!mode_request_sync) begin
      mode_acknowledge <= 1'b0;
    end
  end

  // snapshot, core side
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  // the holding register has no reset, so a core reset cannot change a word
  // that the ring side may be copying
  always_ff @(posedge clk) begin
    if (!rst && snapshot_request_sync && !snapshot_acknowledge) begin
      snapshot_holding <= counter_values;
    end
  end

endmodule
