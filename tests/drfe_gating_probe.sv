// Edge counter bound to each root clock gate cell of drfe.
package drfe_gating_probe_pkg;

  typedef enum int {
    DSP_IDLE = 0,
    ADC_IDLE = 1,
    DSP_CONTROLLER = 2,
    ADC_CONTROLLER = 3,
    OTHER_GATE = 4
  } gate_t;

  int   edges [5] = '{default: 0};
  real  last_edge_ns [5] = '{default: 0.0};
  logic enable_level [5];
  int   found [5] = '{default: 0};

  function automatic logic contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The names survive flattening as parts of the cell's instance name.
  function automatic gate_t gate_of(input string path);
    logic dsp;
    logic adc;
    dsp = contains(path, "u_dsp_root");
    adc = contains(path, "u_adc_root");
    if (contains(path, "u_idle_gate")) begin
      if (dsp) return DSP_IDLE;
      if (adc) return ADC_IDLE;
    end
    if (contains(path, "u_controller_gate")) begin
      if (dsp) return DSP_CONTROLLER;
      if (adc) return ADC_CONTROLLER;
    end
    return OTHER_GATE;
  endfunction

endpackage

module drfe_gating_probe (
  input logic enable,
  input logic clk_gated
);

  import drfe_gating_probe_pkg::*;

  gate_t gate = OTHER_GATE;

  initial begin
    gate = gate_of($sformatf("%m"));
    found[gate]++;
  end

  always @(posedge clk_gated) begin
    edges[gate]++;
    last_edge_ns[gate] = $realtime;
  end

  always @(enable or gate) enable_level[gate] = enable;

endmodule
