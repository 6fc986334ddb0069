// Keyword matcher across lanes
module keyword_matcher #(
  parameter int LANES = 16,
  parameter int LENGTH = 10
) (
  input  logic [LANES-1:0][LENGTH-1:0] position_match,
  input  logic [LANES-1:0]             start_allowed,
  input  logic                         carried_allowed,
  input  logic [4:0]                   count,
  output logic [LANES-1:0]             hit,
  output logic [LANES-1:0]             open_start,
  output logic [LENGTH-1:1]            complete,
  output logic [LENGTH-1:1]            open
);

  logic [LANES-1:0]             beyond;
  logic [LANES-1:0][LENGTH-1:0] padded;
  logic [LANES-1:0]             full;

  // Treat lanes past the pass as matching for open alignments
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      beyond[j] = 5'(j) >= count;
      padded[j] = position_match[j] | {LENGTH{beyond[j]}};
    end
  end

  // Follow each diagonal that starts in this pass
  for (genvar i = 0; i < LANES; i++) begin : gen_start
    localparam int REACH = (LENGTH < LANES - i) ? LENGTH : LANES - i;

    logic [REACH-1:0] loose;

    for (genvar u = 0; u < REACH; u++) begin : gen_byte
      assign loose[u] = padded[i + u][u];
    end

    if (REACH == LENGTH) begin : gen_full
      logic [LENGTH-1:0] exact;

      for (genvar u = 0; u < LENGTH; u++) begin : gen_byte
        assign exact[u] = position_match[i + u][u];
      end

      assign full[i] = start_allowed[i] & (&exact) & !beyond[i + LENGTH - 1];
    end else begin : gen_short
      assign full[i] = 1'b0;
    end

    // Mark the alignment still open at the end of the pass
    // At most one is open, because the first keyword byte does not recur in the keyword.
    assign open_start[i] = start_allowed[i] & !beyond[i] & (&loose) & (6'(count) < 6'(i + LENGTH));
  end

  // Place each full alignment at its last lane
  always_comb begin
    hit = '0;
    for (int i = 0; i + LENGTH <= LANES; i++) begin
      hit[i + LENGTH - 1] = full[i];
    end
  end

  // Continue an alignment carried in at lane 0
  for (genvar c = 1; c < LENGTH; c++) begin : gen_carried
    localparam int REST = LENGTH - c;
    localparam int REACH = (REST < LANES) ? REST : LANES;

    logic [REACH-1:0] loose;

    for (genvar u = 0; u < REACH; u++) begin : gen_byte
      assign loose[u] = padded[u][c + u];
    end

    if (REST <= LANES) begin : gen_fits
      logic [REST-1:0] exact;

      for (genvar u = 0; u < REST; u++) begin : gen_byte
        assign exact[u] = position_match[u][c + u];
      end

      assign complete[c] = carried_allowed & (&exact) & (6'(REST) <= 6'(count));
    end else begin : gen_long
      assign complete[c] = 1'b0;
    end

    assign open[c] = carried_allowed & (&loose) & (6'(count) < 6'(REST));
  end

endmodule
