// ---------------------------------------------------------------------------
// fpin_gating_pkg.sv  Edge counts of every clock gate output
// ---------------------------------------------------------------------------

package fpin_gating_pkg;

  typedef enum int {
    IDLE_AFTER_RESET   = 0,
    BUSY               = 1,
    IDLE_AFTER_TRAFFIC = 2,
    OUTSIDE            = 3
  } window_t;

  localparam int WINDOWS = 3;

  typedef struct {
    string       path;
    int unsigned edges [WINDOWS];
    int unsigned rises [WINDOWS];
  } gate_t;

  window_t window = OUTSIDE;
  gate_t   gates [$];

  // Each monitor gives its own path, the gate instance is its parent
  function automatic int add_gate(string monitor_path);
    gate_t gate;
    int    last_dot;

    last_dot = monitor_path.len() - 1;
    while (last_dot > 0 && monitor_path[last_dot] != ".")
      last_dot--;
    gate.path  = monitor_path.substr(0, last_dot - 1);
    gate.edges = '{default: 0};
    gate.rises = '{default: 0};
    gates.push_back(gate);
    return gates.size() - 1;
  endfunction

  // Every change counts, X included
  function automatic void count_edge(int gate, logic value);
    if (window == OUTSIDE)
      return;
    gates[gate].edges[window]++;
    if (value === 1'b1)
      gates[gate].rises[window]++;
  endfunction

endpackage
