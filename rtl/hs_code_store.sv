// Code store and code window

module hs_code_store #(
  parameter int LAGS = 8,
  parameter int WINDOW = 16 + LAGS - 1
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              row_issue,
  input  logic              row_issue_last,
  input  logic              row_issue_final,
  input  logic              sweep_issuing,
  input  logic              prime_req,
  input  logic              prime_page,
  input  logic [1:0]        prime_code,
  input  logic [8:0]        prime_shift,
  output logic              primed,
  input  logic [1:0]        page_busy,
  output logic [WINDOW-1:0] window,

  input  logic              code_req,
  input  logic              code_we,
  input  logic [7:0]        code_addr,
  input  logic [15:0]       code_wdata,
  output logic              code_ack,
  output logic [15:0]       code_rdata,
  output logic              code_refused
);

  localparam logic [3:0] STEP = 4'(LAGS);

  // SRAM port registers
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [15:0] sram_dout;
  logic [15:0] next_word;

  // Window state
  logic [2:0]  table_select;
  logic [4:0]  fetch_index;
  logic [3:0]  offset;
  logic [47:0] words;

  // Prime state
  logic [4:0]  base_index;
  logic [3:0]  base_offset;
  logic [2:0]  prime_left;
  logic        prime_held;
  logic        reprime;

  // Ring request
  logic        request_pending;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;

  // Stage tags, edges 0 and 1
  logic        issue_row;
  logic        issue_shift;
  logic        issue_prime_last;
  logic        issue_ring;
  logic        issue_refused;
  logic [3:0]  issue_offset;
  logic        latch_row;
  logic        latch_shift;
  logic        latch_prime_last;
  logic        latch_ring;
  logic        latch_refused;
  logic [3:0]  latch_offset;

  logic [8:0]  prime_base;
  logic        advance;
  logic        row_read;
  logic        prime_read;
  logic        ring_refuse;
  logic        ring_read;
  logic        ring_write;
  logic        restart;

  // Decide the cycle's access
  // The sweep reads first, then priming, then the ring. A ring read
  // replaces the prefetched word, so it only runs outside the sweep and
  // forces the window to be primed again.
  assign prime_base = prime_shift - 9'(LAGS - 1);
  assign advance = !row_issue_final && (!row_issue_last || (offset >= STEP));
  assign row_read = row_issue && advance;
  assign prime_read = !row_issue && (prime_left != 3'd0);
  assign ring_refuse = request_pending && request_we && page_busy[request_addr[7]];
  assign ring_write = request_pending && request_we && !ring_refuse && !row_read && !prime_read;
  assign ring_read = request_pending && !request_we && !sweep_issuing && !prime_read && !prime_req;
  assign reprime = ring_read && prime_held;
  assign restart = prime_req || reprime;

  // Load the SRAM port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= row_read || prime_read || ring_write || ring_read;
      sram_wen <= ring_write;
      sram_ren <= row_read || prime_read || ring_read;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read || prime_read) begin
      sram_addr <= {table_select, fetch_index};
    end else if (ring_write || ring_read) begin
      sram_addr <= request_addr;
    end
  end

  hs_sram_256x16 u_sram (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (request_wdata),
    .dout (sram_dout)
  );

  // Capture every read
  always_ff @(posedge clk) begin
    next_word <= sram_dout;
  end

  // Latch the prime request
  always_ff @(posedge clk) begin
    if (prime_req) begin
      table_select <= {prime_page, prime_code};
      base_index <= prime_base[8:4];
      base_offset <= prime_base[3:0];
    end
  end

  // Step the fetch pointer and offset
  // At a group boundary the window moves by 16 - LAGS chips. The offset
  // then drops by LAGS modulo 16, and a word is fetched only when it
  // does not wrap.
  always_ff @(posedge clk) begin
    if (prime_req) begin
      fetch_index <= prime_base[8:4];
      offset <= prime_base[3:0];
    end else if (reprime) begin
      fetch_index <= base_index;
      offset <= base_offset;
    end else if (row_read || prime_read) begin
      fetch_index <= fetch_index + 5'd1;
    end
    if (!restart && row_issue && row_issue_last) begin
      offset <= offset - STEP;
    end
  end

  // Run the prime reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_left <= 3'd0;
      prime_held <= 1'b0;
      primed <= 1'b0;
    end else begin
      if (restart) begin
        prime_left <= 3'd4;
        prime_held <= 1'b1;
        primed <= 1'b0;
      end else begin
        if (prime_read) begin
          prime_left <= prime_left - 3'd1;
        end
        if (row_issue) begin
          prime_held <= 1'b0;
          primed <= 1'b0;
        end else if (latch_prime_last) begin
          primed <= 1'b1;
        end
      end
    end
  end

  // Hold the ring request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (code_req) begin
      request_pending <= 1'b1;
    end else if (ring_refuse || ring_write || ring_read) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (code_req) begin
      request_we <= code_we;
      request_addr <= code_addr;
      request_wdata <= code_wdata;
    end
  end

  // Tag the access, edges 0 and 1
  // Each sweep or prime read after the first consumes the word that the
  // previous read left in next_word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row <= 1'b0;
      issue_shift <= 1'b0;
      issue_prime_last <= 1'b0;
      issue_ring <= 1'b0;
      issue_refused <= 1'b0;
      latch_row <= 1'b0;
      latch_shift <= 1'b0;
      latch_prime_last <= 1'b0;
      latch_ring <= 1'b0;
      latch_refused <= 1'b0;
    end else begin
      issue_row <= row_issue;
      issue_shift <= row_read || (prime_read && (prime_left != 3'd4));
      issue_prime_last <= prime_read && (prime_left == 3'd1) && !restart;
      issue_ring <= ring_refuse || ring_write || ring_read;
      issue_refused <= ring_refuse;
      latch_row <= issue_row;
      latch_shift <= issue_shift;
      latch_prime_last <= issue_prime_last && !restart;
      latch_ring <= issue_ring;
      latch_refused <= issue_refused;
    end
  end

  always_ff @(posedge clk) begin
    issue_offset <= offset;
    latch_offset <= issue_offset;
  end

  // Shift and align the window, edge 2
  always_ff @(posedge clk) begin
    if (latch_shift) begin
      words <= {next_word, words[47:16]};
    end
    if (latch_row) begin
      window <= WINDOW'(words >> latch_offset);
    end
  end

  // Answer the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_ack <= 1'b0;
      code_refused <= 1'b0;
    end else begin
      code_ack <= latch_ring;
      code_refused <= latch_refused;
    end
  end

  assign code_rdata = next_word;

endmodule
