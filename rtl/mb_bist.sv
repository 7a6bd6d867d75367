// March C- controller for every memory, driving the broadcast BIST bus.
module mb_bist
  import mb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  output logic [BIST_BUS_W-1:0] bist_bus,
  input  logic [11:0]           fail_flags,    // banks 0 to 8, frame buffer, projection, transform
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [11:0]           bist_flags
);

  typedef enum logic [1:0] {
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_DONE
  } phase_t;

  localparam logic [9:0] LAST_ADDRESS_A = 10'd1023;
  localparam logic [9:0] LAST_ADDRESS_B = 10'd255;
  localparam int LAST_ELEMENT = 5;

  // A wrapper registers the bus, reads at the next edge, registers the word and compares it one
  // edge later. The flag of the last read is therefore set four edges after the bus carried it.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  phase_t     phase;
  logic [2:0] element;           // March C- element, 0 to 5
  logic       second_operation;  // second operation of a two-operation element
  logic       port_b;            // second pass, port B of the two-port memories
  logic [9:0] count;
  logic [2:0] drain_count;

  logic       single_operation;
  logic       descending;
  logic       operation_write;
  logic       operation_data;
  logic [9:0] last_address;
  logic [9:0] address;
  logic       element_end;
  logic       pass_end;

  // MARCH C- SEQUENCE
  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0, 3 and 4 run down.
  assign single_operation = (element == 3'd0) | (element == 3'(LAST_ELEMENT));
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | second_operation;
  assign operation_data = ((element == 3'd1) | (element == 3'd3)) ? second_operation
                        : ((element == 3'd2) | (element == 3'd4)) ? ~second_operation
                        : 1'b0;

  assign last_address = port_b ? LAST_ADDRESS_B : LAST_ADDRESS_A;
  assign address = descending ? (count ^ last_address) : count;
  assign element_end = (single_operation | second_operation) & (count == last_address);
  assign pass_end = element_end & (element == 3'(LAST_ELEMENT));

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      element <= 3'd0;
      second_operation <= 1'b0;
      port_b <= 1'b0;
      count <= 10'd0;
      drain_count <= 3'd0;
    end else if (bist_mode) begin
      case (phase)
        PHASE_CLEAR: begin
          phase <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (!single_operation && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (count != last_address) begin
              count <= count + 10'd1;
            end else begin
              count <= 10'd0;
              if (!pass_end) begin
                element <= element + 3'd1;
              end else if (!port_b) begin
                element <= 3'd0;
                port_b <= 1'b1;
              end else begin
                phase <= PHASE_DRAIN;
              end
            end
          end
        end
        PHASE_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_CYCLES) begin
            phase <= PHASE_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // BUS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else begin
      bist_bus <= '0;
      if (bist_mode && (phase == PHASE_CLEAR)) begin
        bist_bus[BIST_CLEAR] <= 1'b1;
      end
      if (bist_mode && (phase == PHASE_MARCH)) begin
        bist_bus[BIST_ADDR_LSB +: 10] <= address;
        bist_bus[BIST_REQ] <= 1'b1;
        bist_bus[BIST_WRITE] <= operation_write;
        bist_bus[BIST_DATA] <= operation_data;
        bist_bus[BIST_PORT_B] <= port_b;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_flags <= 12'd0;
    end else if (bist_mode && (phase == PHASE_DRAIN) && (drain_count == DRAIN_CYCLES)) begin
      bist_done <= 1'b1;
      bist_fail <= |fail_flags;
      bist_flags <= fail_flags;
    end
  end

endmodule
