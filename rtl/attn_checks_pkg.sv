// Simulation state of the RTL's assertions; synthesis reads nothing of it.
//
// The assertions of the core domain are judged once the domain's synchronised reset has acted, and not from the
// power-up state before it. reset_acted is written only by the pass action of one assertion in each unit that
// carries assertions, at every core clock edge: it rises at the first edge with rst high. Synthesis drops assertion
// statements with their actions (the slang frontend's --ignore-assertions), so no unit reads or writes the variable
// there, and no cell comes from it. It starts at 0 whatever start values the simulator gives the registers.
//
// The package holds one flag for a whole simulation. Every unit of the tile takes the same rst from core_reset, so
// in a tile the flag is the domain's. A simulation of several tiles would open the judging in all of them at the
// first tile's reset.
package attn_checks_pkg;

  logic reset_acted = 1'b0;

endpackage
