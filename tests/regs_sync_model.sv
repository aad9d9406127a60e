package regs_sync_random;

  // each synchronizer draws from its own sequence, seeded from +seed and its
  // instance name, so a run repeats whatever order the simulator takes
  function automatic int instance_seed(string name);
    int seed = 1;
    int hash = 17;

    void'($value$plusargs("seed=%d", seed));
    foreach (name[i])
      hash = hash * 31 + name[i];
    return seed * 7919 + hash;
  endfunction

endpackage

// a change of d is taken one edge late with probability 1/2, as by a
// metastable first stage that resolves to its old value
module roe_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic late = 1'b0;
  int   state;

  // a bench may set force_late to have a change taken late for certain; the
  // draw is made all the same, so the sequence does not depend on it
  bit   force_late = 0;

  initial state = regs_sync_random::instance_seed($sformatf("%m"));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      late <= 1'b0;
      q <= 1'b0;
    end else begin
      if (d !== first_stage && !late && (($random(state) & 1) || force_late)) begin
        late <= 1'b1;
      end else begin
        first_stage <= d;
        late <= 1'b0;
      end
      q <= first_stage;
    end
  end

endmodule

module roe_sync_noreset (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic late = 1'b0;
  int   state;

  initial state = regs_sync_random::instance_seed($sformatf("%m"));

  always @(posedge clk) begin
    if (d !== first_stage && !late && ($random(state) & 1)) begin
      late <= 1'b1;
    end else begin
      first_stage <= d;
      late <= 1'b0;
    end
    q <= first_stage;
  end

endmodule
