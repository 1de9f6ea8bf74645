// Register decode

module agg_regs
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Access from the register port
  input  logic                    access_start,
  input  logic                    access_write,
  input  logic [15:2]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic                    response_valid,
  output logic [31:0]             response_rdata,

  // Hub control and status
  output logic                    run,
  input  logic                    active_table,
  output logic                    swap_request,
  input  logic                    swap_done,

  // Inactive output table
  output logic                    table_enable,
  output logic                    table_write,
  output logic [7:0]              table_index,
  output logic [31:0]             table_wdata,
  input  logic [31:0]             table_rdata,

  // Counters
  output logic                    counter_request,
  output logic [1:0]              counter_lane,
  output logic [CONTEXT_BITS-1:0] counter_context,
  output logic                    counter_frames,
  input  logic                    counter_done,
  input  logic [31:0]             counter_rdata,
  input  logic [31:0]             stage_drops [4],

  // Lane register buses
  output logic [3:0]              reg_req,
  output logic [3:0]              reg_write,
  output logic [11:0]             reg_addr [4],
  output logic [31:0]             reg_wdata [4],
  input  logic [3:0]              reg_ack,
  input  logic [31:0]             reg_rdata [4]
);

  // Decode the held address
  logic       hub_space;
  logic       table_space;
  logic       lane_space;
  logic       counter_space;
  logic [1:0] lane;
  logic [2:0] lane_window;
  logic       swap_access;

  assign lane_window = access_addr[14:12];
  assign lane = 2'(lane_window - 3'd1);
  assign hub_space = access_addr[15:5] == '0;
  assign table_space = access_addr[15:10] == 6'b000001;
  assign lane_space = !access_addr[15] && lane_window != 3'd0 && lane_window <= 3'd4;
  assign counter_space = access_addr[15:12] == 4'b1000 && access_addr[9:3] < 7'(CONTEXTS);
  assign swap_access = hub_space && access_addr[4:2] == 3'd3 && access_write && access_wdata[0];

  // Hub registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (access_start && access_write && hub_space && access_addr[4:2] == 3'd1) begin
      run <= access_wdata[0];
    end
  end

  assign swap_request = access_start && swap_access;

  // Inactive output table, read back two edges later
  assign table_enable = access_start && table_space;
  assign table_write = access_write;
  assign table_index = access_addr[9:2];
  assign table_wdata = access_wdata;

  // Counter reads wait for a cycle without a counter update
  assign counter_request = access_start && counter_space;
  assign counter_lane = access_addr[11:10];
  assign counter_context = access_addr[3 +: CONTEXT_BITS];
  assign counter_frames = access_addr[2];

  // Lane register buses, registered toward and back from each lane
  logic [3:0]  lane_ack;
  logic [31:0] lane_rdata [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        reg_req[index] <= 1'b0;
        lane_ack[index] <= 1'b0;
      end else begin
        reg_req[index] <= access_start && lane_space && lane == 2'(index);
        lane_ack[index] <= reg_ack[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      reg_write[index] <= access_write;
      reg_addr[index] <= {access_addr[11:2], 2'b00};
      reg_wdata[index] <= access_wdata;
      lane_rdata[index] <= reg_rdata[index];
    end
  end

  // Hub and table accesses answer three edges after their start, the
  // others when their target is done
  logic [1:0]  fixed_delay;
  logic        fixed_access;
  logic        lane_waiting;
  logic        counter_waiting;
  logic        swap_waiting;
  logic        fixed_done;
  logic        lane_done;
  logic [31:0] hub_rdata;
  logic [31:0] fixed_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_delay <= '0;
      lane_waiting <= 1'b0;
      counter_waiting <= 1'b0;
      swap_waiting <= 1'b0;
    end else begin
      fixed_delay <= {fixed_delay[0], access_start && fixed_access};
      if (access_start && lane_space) begin
        lane_waiting <= 1'b1;
      end else if (lane_done) begin
        lane_waiting <= 1'b0;
      end
      if (access_start && counter_space) begin
        counter_waiting <= 1'b1;
      end else if (counter_done) begin
        counter_waiting <= 1'b0;
      end
      if (access_start && swap_access) begin
        swap_waiting <= 1'b1;
      end else if (swap_done) begin
        swap_waiting <= 1'b0;
      end
    end
  end

  assign fixed_access = !lane_space && !counter_space && !swap_access;
  assign fixed_done = fixed_delay[1];
  assign lane_done = lane_waiting && lane_ack[lane];

  always_comb begin
    case (access_addr[4:2])
      3'd0: hub_rdata = HUB_ID;
      3'd1: hub_rdata = {31'b0, run};
      3'd2: hub_rdata = {31'b0, active_table};
      3'd3: hub_rdata = '0;
      default: hub_rdata = stage_drops[access_addr[3:2]];
    endcase
  end

  always_comb begin
    if (hub_space) begin
      fixed_rdata = hub_rdata;
    end else if (table_space) begin
      fixed_rdata = table_rdata;
    end else begin
      fixed_rdata = '0;
    end
  end

  // The response word stays until the next response, since the register
  // port's cfg side samples it across the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fixed_done || lane_done || (counter_waiting && counter_done) || (swap_waiting && swap_done);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_done) begin
      response_rdata <= lane_rdata[lane];
    end else if (fixed_done) begin
      response_rdata <= fixed_rdata;
    end else if (counter_waiting && counter_done) begin
      response_rdata <= counter_rdata;
    end else if (swap_waiting && swap_done) begin
      response_rdata <= '0;
    end
  end

endmodule
