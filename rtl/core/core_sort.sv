// Leading four jets

module core_sort (
  input  logic              clk,
  input  logic [11:0][28:0] jets,
  output logic [3:0][28:0]  leading
);

  logic [65:0]  not_less;
  logic [347:0] jets_q1, jets_q2;
  logic [47:0]  rank;

  function automatic int pair(input int i, input int j);
    return 11*i - (i*(i - 1))/2 + j - i - 1;
  endfunction

  // Compare the 66 pairs, i < j
  for (genvar i = 0; i < 12; i++) begin : g_row
    for (genvar j = 0; j < 12; j++) begin : g_column
      if (j > i) begin : g_compare
        always_ff @(posedge clk)
          not_less[pair(i, j)] <= jets[i][18:9] >= jets[j][18:9];
      end
    end
  end

  always_ff @(posedge clk)
    jets_q1 <= jets;

  // Count the jets ranked ahead, ties going to the lower position
  for (genvar i = 0; i < 12; i++) begin : g_rank
    logic [11:0] ahead;

    for (genvar j = 0; j < 12; j++) begin : g_ahead
      if (j < i) begin : g_before
        assign ahead[j] = not_less[pair(j, i)];
      end else if (j > i) begin : g_after
        assign ahead[j] = !not_less[pair(i, j)];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      logic [3:0] count;
      count = '0;
      for (int j = 0; j < 12; j++)
        count = count + 4'(ahead[j]);
      rank[4*i +: 4] <= count;
    end
  end

  always_ff @(posedge clk)
    jets_q2 <= jets_q1;

  // Select by rank
  for (genvar k = 0; k < 4; k++) begin : g_select
    always_ff @(posedge clk) begin
      logic [28:0] pick;
      pick = '0;
      for (int i = 0; i < 12; i++)
        if (rank[4*i +: 4] == 4'(k))
          pick = pick | jets_q2[29*i +: 29];
      leading[k] <= pick;
    end
  end

endmodule
