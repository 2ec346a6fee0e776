// Alignment line control and current word

module sc_align_line (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [5:0]  align,
  input  logic        sample_valid,
  input  logic        tau_valid,
  input  logic [9:0]  tau,
  input  logic [63:0] line_data,
  output logic [5:0]  write_pointer,
  output logic [5:0]  read_pointer,
  output logic [63:0] word,
  output logic        word_valid,
  output logic [9:0]  word_tau,
  output logic [63:0] previous_word
);

  logic [63:0] valid_flags;
  logic [63:0] in_window;
  logic        line_valid;

  // Read ALIGN - 1 entries behind the write, so the word leaves ALIGN cycles later
  assign read_pointer = write_pointer - align + 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Entries at most ALIGN - 1 behind the write
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      in_window[i] = (write_pointer - 6'(i)) < align;
    end
  end

  // Valid flags beside the macro. A read clears its flag so no word leaves
  // twice, and an entry outside the window loses its flag, so words skipped
  // by a lowered ALIGN cannot come back when ALIGN is raised again.
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_flags <= '0;
      line_valid  <= 1'b0;
    end else begin
      valid_flags                <= valid_flags & in_window;
      valid_flags[read_pointer]  <= 1'b0;
      valid_flags[write_pointer] <= sample_valid;
      line_valid                 <= valid_flags[read_pointer];
    end
  end

  // Current and previous valid word of the regressor window
  always_ff @(posedge clk) begin
    word     <= line_data;
    word_tau <= tau_valid ? tau : 10'd0;
    if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      previous_word <= '0;
    end else if (word_valid) begin
      previous_word <= word;
    end
  end

endmodule
