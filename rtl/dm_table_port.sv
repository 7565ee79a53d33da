// Core side of the composition table and of the register handshake, on the
// ungated core_clk. Feeder lookups read the register file and return the raw
// entry two cycles later. A commit holds the lookups, grants the fabric its
// write once the last lookup has been captured, and releases them only after
// the request has dropped. Read-backs and counter reads answer with the word
// in the response register.
module dm_table_port (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        checks_on,  // read by the RTL checks alone
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_commit,
  input  logic        request_table,
  input  logic [6:0]  request_word,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic [2:0]  counter_select,
  input  logic [31:0] counter_value,
  input  logic        lookup_req,
  input  logic [5:0]  lookup_index,
  output logic        lookup_ready,
  output logic        lookup_valid,
  output logic [63:0] lookup_entry,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    GRANT,
    COMMIT,
    READ,
    CAPTURE,
    ANSWER
  } state_t;

  state_t state;
  state_t state_next;

  logic lookup_issued;
  logic answering;
  logic answering_next;

  assign answering = state == COMMIT || state == ANSWER;
  assign answering_next = state_next == COMMIT || state_next == ANSWER;

  // Handshake state
  always_comb begin
    state_next = state;
    if (core_reset) begin
      if (!request) begin
        state_next = IDLE;
      end else if (!answering) begin
        state_next = ANSWER;
      end
    end else begin
      case (state)
        IDLE: begin
          if (request && request_commit) begin
            state_next = GRANT;
          end else if (request && request_table) begin
            state_next = READ;
          end else if (request) begin
            state_next = ANSWER;
          end
        end
        GRANT: begin
          if (!lookup_issued) begin
            state_next = COMMIT;
          end
        end
        READ: begin
          state_next = CAPTURE;
        end
        CAPTURE: begin
          state_next = ANSWER;
        end
        COMMIT, ANSWER: begin
          if (!request) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // core_reset clears the state only while no request is pending. A pending
  // request is answered at once with the error flag instead, so the four
  // phases always complete and no request is served twice across a reset.
  always_ff @(posedge core_clk) begin
    state <= state_next;
    acknowledge <= answering_next;
  end

  always_ff @(posedge core_clk) begin
    if (answering_next && !answering) begin
      response_error <= core_reset;
    end
  end

  // Response register
  logic response_load;
  logic response_clk;

  assign counter_select = request_word[2:0];
  assign response_load = !core_reset && (state == IDLE && request && !request_commit && !request_table || state == CAPTURE);

  dm_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == CAPTURE) begin
      response_data <= request_word[0] ? read_data[63:32] : read_data[31:0];
    end else begin
      response_data <= counter_value;
    end
  end

  // Lookups are held during a commit and in the cycle of a read-back
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_ready <= 1'b0;
    end else begin
      lookup_ready <= state_next == IDLE || state_next == CAPTURE || state_next == ANSWER;
    end
  end

  // Read port
  assign read_enable = lookup_req || state == READ;
  assign read_address = state == READ ? request_word[6:1] : lookup_index;

  // Lookup return
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_issued <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_issued <= lookup_req;
      lookup_valid <= lookup_issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_issued) begin
      lookup_entry <= read_data;
    end
  end

  // Protocol checks
  lookup_when_ready : assert property (@(posedge core_clk) !checks_on || core_reset || !lookup_req || lookup_ready);

  no_lookup_in_commit : assert property (@(posedge core_clk) !checks_on || core_reset || state != COMMIT || !lookup_req && !lookup_issued);

endmodule
