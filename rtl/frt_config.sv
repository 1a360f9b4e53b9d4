module frt_config
  import frt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   packet_valid,
  input  logic [75:0]            packet,
  input  logic [TAG_BITS-1:0]    packet_tag,
  output logic                   settings_valid,
  output logic                   flush_valid,
  output logic [23:0]            settings,
  output logic [136:0]           secret,
  output logic [23:0]            divider,
  input  logic [EPOCH_BITS-1:0]  epoch,
  input  logic [SLICES-1:0][3:0] credits,
  input  logic                   verdict_valid_next,
  input  logic [3:0]             verdict_code_next,
  input  logic                   cpl_transfer,
  input  logic [1:0]             cpl_kind,
  input  logic                   clear_running,
  input  logic [SLICES-1:0]      queue_empty,
  input  logic                   chain_empty,
  input  logic                   centre_empty,
  output logic                   flush_pending,
  output logic                   answer_valid,
  input  logic                   answer_ready,
  output logic [84:0]            answer_data,
  output logic                   config_verdict_valid,
  output logic [TAG_BITS-1:0]    config_verdict_tag
);

  localparam int ANSWERS = 4;
  localparam int VERDICT_CODES = 12;
  localparam int NOTICE_KINDS = 3;
  localparam int VERDICT_DELAY = 7;
  localparam logic [23:0] DIVIDER_LEAST = 24'd15;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h02;
  localparam logic [7:0] ADDRESS_TINY = 8'h03;
  localparam logic [7:0] ADDRESS_CREDITS = 8'h04;
  localparam logic [7:0] ADDRESS_EPOCH_NOW = 8'h05;
  localparam logic [7:0] ADDRESS_SECRET0 = 8'h08;
  localparam logic [7:0] ADDRESS_SECRET1 = 8'h09;
  localparam logic [7:0] ADDRESS_SECRET2 = 8'h0A;
  localparam logic [7:0] ADDRESS_VERDICTS = 8'h10;
  localparam logic [7:0] ADDRESS_NOTICES = 8'h1C;

  // decode in the input register
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [63:0] data;
  logic        write;
  logic        rekey;
  logic        write_timeout;
  logic        write_epoch;
  logic        write_tiny;
  logic        write_secret0;
  logic        write_secret1;
  logic        write_secret2;

  assign {opcode, address, data} = packet;
  assign write = packet_valid && opcode == OPCODE_WRITE;
  assign flush_valid = packet_valid && (opcode == OPCODE_FLUSH || opcode == OPCODE_REKEY);
  assign rekey = packet_valid && opcode == OPCODE_REKEY;
  assign write_timeout = write && address == ADDRESS_TIMEOUT;
  assign write_epoch = write && address == ADDRESS_EPOCH;
  assign write_tiny = write && address == ADDRESS_TINY;
  assign write_secret0 = write && address == ADDRESS_SECRET0;
  assign write_secret1 = write && address == ADDRESS_SECRET1;
  assign write_secret2 = write && address == ADDRESS_SECRET2;

  // settings for the slices, sent with the values after the write
  logic [2:0]  timeout;
  logic [15:0] tiny;
  logic [2:0]  timeout_next;
  logic [15:0] tiny_next;

  assign timeout_next = write_timeout ? data[2:0] : timeout;
  assign tiny_next = write_tiny ? data[15:0] : tiny;
  assign settings_valid = write_timeout || write_tiny;
  assign settings = {tiny_next, 5'd0, timeout_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= timeout_next;
    end
  end

  // gated configuration registers
  logic         tiny_clk;
  logic         divider_clk;
  logic         staged0_clk;
  logic         staged1_clk;
  logic         staged2_clk;
  logic         secret_clk;
  logic [63:0]  staged0;
  logic [63:0]  staged1;
  logic [8:0]   staged2;

  frt_clock_gate u_tiny_gate (
    .clk(clk),
    .enable(write_tiny || !rst_n),
    .test_enable(scan_en),
    .gated_clk(tiny_clk)
  );

  frt_clock_gate u_divider_gate (
    .clk(clk),
    .enable(write_epoch || !rst_n),
    .test_enable(scan_en),
    .gated_clk(divider_clk)
  );

  frt_clock_gate u_staged0_gate (
    .clk(clk),
    .enable(write_secret0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(staged0_clk)
  );

  frt_clock_gate u_staged1_gate (
    .clk(clk),
    .enable(write_secret1 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(staged1_clk)
  );

  frt_clock_gate u_staged2_gate (
    .clk(clk),
    .enable(write_secret2 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(staged2_clk)
  );

  frt_clock_gate u_secret_gate (
    .clk(clk),
    .enable(rekey || !rst_n),
    .test_enable(scan_en),
    .gated_clk(secret_clk)
  );

  always_ff @(posedge tiny_clk) begin
    if (!rst_n) begin
      tiny <= {TINY_OTHER_RESET, TINY_TCP_RESET};
    end else begin
      tiny <= data[15:0];
    end
  end

  // a smaller divider could let an age wrap within one sweep
  always_ff @(posedge divider_clk) begin
    if (!rst_n) begin
      divider <= EPOCH_DIVIDER_RESET;
    end else if (data[23:0] < DIVIDER_LEAST) begin
      divider <= DIVIDER_LEAST;
    end else begin
      divider <= data[23:0];
    end
  end

  always_ff @(posedge staged0_clk) begin
    if (!rst_n) begin
      staged0 <= SECRET_RESET[63:0];
    end else begin
      staged0 <= data;
    end
  end

  always_ff @(posedge staged1_clk) begin
    if (!rst_n) begin
      staged1 <= SECRET_RESET[127:64];
    end else begin
      staged1 <= data;
    end
  end

  always_ff @(posedge staged2_clk) begin
    if (!rst_n) begin
      staged2 <= SECRET_RESET[136:128];
    end else begin
      staged2 <= data[8:0];
    end
  end

  // the live secret changes only at a rekey, after every earlier descriptor is hashed
  always_ff @(posedge secret_clk) begin
    if (!rst_n) begin
      secret <= SECRET_RESET;
    end else begin
      secret <= {staged2, staged1, staged0};
    end
  end

  // statistics events, counted at the edge after the port shows them
  // verdict_event is a decoded copy of the verdict output register, kept beside
  // the counters because the output register sits at the south edge
  logic [VERDICT_CODES-1:0]       verdict_event;
  logic [NOTICE_KINDS-1:0]        notice_event;
  logic [VERDICT_CODES-1:0][31:0] verdict_count;
  logic [NOTICE_KINDS-1:0][31:0]  notice_count;
  logic [31:0]                    verdict_sum;
  logic [31:0]                    notice_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_event <= '0;
      notice_event <= '0;
    end else begin
      for (int c = 0; c < VERDICT_CODES; c++) begin
        verdict_event[c] <= verdict_valid_next && verdict_code_next == 4'(c);
      end
      for (int k = 0; k < NOTICE_KINDS; k++) begin
        notice_event[k] <= cpl_transfer && cpl_kind == 2'(k);
      end
    end
  end

  // one incrementer for the verdict counters and one for the notice counters
  always_comb begin
    verdict_sum = '0;
    for (int c = 0; c < VERDICT_CODES; c++) begin
      verdict_sum |= verdict_event[c] ? verdict_count[c] : '0;
    end
    verdict_sum = verdict_sum + 32'd1;
    notice_sum = '0;
    for (int k = 0; k < NOTICE_KINDS; k++) begin
      notice_sum |= notice_event[k] ? notice_count[k] : '0;
    end
    notice_sum = notice_sum + 32'd1;
  end

  for (genvar c = 0; c < VERDICT_CODES; c++) begin : g_verdict_count
    logic        count_clk;
    logic [31:0] count;

    frt_clock_gate u_gate (
      .clk(clk),
      .enable(verdict_event[c] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= rst_n ? verdict_sum : '0;
    end

    assign verdict_count[c] = count;
  end

  for (genvar k = 0; k < NOTICE_KINDS; k++) begin : g_notice_count
    logic        count_clk;
    logic [31:0] count;

    frt_clock_gate u_gate (
      .clk(clk),
      .enable(notice_event[k] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= rst_n ? notice_sum : '0;
    end

    assign notice_count[k] = count;
  end

  // request stage, a cycle after acceptance
  logic                request_valid;
  logic [3:0]          request_opcode;
  logic [7:0]          request_address;
  logic [TAG_BITS-1:0] request_tag;
  logic                request_flush;
  logic                request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= packet_valid;
    end
  end

  frt_clock_gate u_request_gate (
    .clk(clk),
    .enable(packet_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_opcode <= opcode;
    request_address <= address;
    request_tag <= packet_tag;
  end

  assign request_flush = request_opcode == OPCODE_FLUSH || request_opcode == OPCODE_REKEY;

  // register read, after any write at the previous edge
  logic [63:0] value;

  always_comb begin
    value = '0;
    case (request_address)
      ADDRESS_ID: value[31:0] = {8'(WAYS), 24'h465254};
      ADDRESS_TIMEOUT: value[2:0] = timeout;
      ADDRESS_EPOCH: value[23:0] = divider;
      ADDRESS_TINY: value[15:0] = tiny;
      ADDRESS_CREDITS: value[31:0] = credits;
      ADDRESS_EPOCH_NOW: value[EPOCH_BITS-1:0] = epoch;
      ADDRESS_SECRET0: value = staged0;
      ADDRESS_SECRET1: value = staged1;
      ADDRESS_SECRET2: value[8:0] = staged2;
      default: value = '0;
    endcase
    for (int c = 0; c < VERDICT_CODES; c++) begin
      if (request_address == ADDRESS_VERDICTS + 8'(c)) begin
        value[31:0] = verdict_count[c];
      end
    end
    for (int k = 0; k < NOTICE_KINDS; k++) begin
      if (request_address == ADDRESS_NOTICES + 8'(k)) begin
        value[31:0] = notice_count[k];
      end
    end
    if (request_flush) begin
      value = '0;
    end
  end

  // flush and rekey: answer once the clear has ended and every notice ahead has left
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_ANSWER
  } flush_state_t;

  flush_state_t flush_state;
  logic         drained;
  logic         flush_push;
  logic [2:0]   answer_count;

  assign drained = !clear_running && &queue_empty && chain_empty;
  assign flush_push = flush_state == FLUSH_DRAIN && drained;
  assign flush_pending = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_valid) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (drained) begin
            flush_state <= FLUSH_ANSWER;
          end
        end
        default: begin
          if (answer_count == 3'd0 && centre_empty) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // answer buffer
  logic [84:0] answer_entry [ANSWERS];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        push;
  logic        pop;

  assign push = (request_valid && !request_flush) || flush_push;
  assign pop = answer_valid && answer_ready;
  assign answer_valid = answer_count != 3'd0;
  assign answer_data = answer_entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      answer_count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      answer_count <= answer_count + {2'b00, push} - {2'b00, pop};
    end
  end

  for (genvar e = 0; e < ANSWERS; e++) begin : g_answer
    logic        entry_clk;
    logic [84:0] entry;

    frt_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {request_tag, request_opcode, request_address, value};
    end

    assign answer_entry[e] = entry;
  end

  // configuration verdicts at the slices' depth
  logic [VERDICT_DELAY-1:0] delay_valid;
  logic [TAG_BITS-1:0]      delay_tag [VERDICT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[VERDICT_DELAY-2:0], packet_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_tag[0] <= packet_valid ? packet_tag : '0;
    for (int i = 1; i < VERDICT_DELAY; i++) begin
      delay_tag[i] <= delay_tag[i-1];
    end
  end

  assign config_verdict_valid = delay_valid[VERDICT_DELAY-1];
  assign config_verdict_tag = delay_tag[VERDICT_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && answer_count == 3'(ANSWERS)));
      assert (!(flush_valid && flush_pending));
    end
  end

endmodule
