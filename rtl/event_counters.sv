module event_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         counter_enable,
  input  logic         counter_clear,
  input  logic [2:0]   dispatched_count,
  input  logic [2:0]   retired_count,
  input  logic         redirect,
  input  logic         fault,
  input  logic         walk_active,
  input  logic [2:0]   collision_count,
  input  logic [4:0]   queue_occupancy,
  input  logic         dispatch_stall,
  output logic [255:0] counter_values
);

  logic [2:0]  dispatched_event;
  logic [2:0]  retired_event;
  logic        redirect_event;
  logic        fault_event;
  logic        walk_event;
  logic [2:0]  collision_event;
  logic [4:0]  occupancy_event;
  logic        stall_event;
  logic [2:0]  increment [8];

  // events are registered beside the counters, away from the control logic
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatched_event <= '0;
      retired_event <= '0;
      redirect_event <= 1'b0;
      fault_event <= 1'b0;
      walk_event <= 1'b0;
      collision_event <= '0;
      occupancy_event <= '0;
      stall_event <= 1'b0;
    end else begin
      dispatched_event <= dispatched_count;
      retired_event <= retired_count;
      redirect_event <= redirect;
      fault_event <= fault;
      walk_event <= walk_active;
      collision_event <= collision_count;
      occupancy_event <= queue_occupancy;
      stall_event <= dispatch_stall;
    end
  end

  assign increment[0] = dispatched_event;
  assign increment[1] = retired_event;
  assign increment[2] = {2'b00, redirect_event};
  assign increment[3] = {2'b00, fault_event};
  assign increment[4] = {2'b00, walk_event};
  assign increment[5] = collision_event;
  assign increment[7] = {2'b00, stall_event};

  // saturating counters, with the queue high-water mark in place of counter 6
  for (genvar k = 0; k < 8; k++) begin : counter
    if (k == 6) begin : high_water_mark
      logic [4:0] high_water;

      always_ff @(posedge clk) begin
        if (rst || counter_clear) begin
          high_water <= '0;
        end else if (counter_enable && occupancy_event > high_water) begin
          high_water <= occupancy_event;
        end
      end

      assign counter_values[32*k +: 32] = {27'd0, high_water};
    end else begin : saturating
      logic [31:0] count;
      logic [32:0] sum;

      assign sum = {1'b0, count} + {30'd0, increment[k]};

      always_ff @(posedge clk) begin
        if (rst || counter_clear) begin
          count <= '0;
        end else if (counter_enable) begin
          count <= sum[31:0] | {32{sum[32]}};
        end
      end

      assign counter_values[32*k +: 32] = count;
    end
  end

endmodule
