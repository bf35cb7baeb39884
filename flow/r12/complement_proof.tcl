# Complement register proof

# Pair the netlists before and after the rewrite
# The rewritten registers are kept out of the name matching, so each is paired through the
# true value at its output inverter rather than by its cell name.
design -save after_complement
design -copy-from before_complement -as complement_gold $complement_top
design -copy-from after_complement -as complement_gate $complement_top
tee -q equiv_make -inames -blacklist $complement_names complement_gold complement_gate complement_equiv
hierarchy -top complement_equiv
async2sync complement_equiv
opt_clean complement_equiv

# Prove every pair
# Macros and clock gates have no model. Both netlists share each instance by name, so their
# outputs are common free inputs and their inputs are proven like any other pair. The model
# clocks every register on every step, which covers gated registers because both registers of
# a pair share one clock. equiv_simple settles the registers that do not read their own output,
# and equiv_induct the rest, assuming every pair equal on the edge before.
tee -q -o $complement_log equiv_simple -short -seq 2 -ignore-unknown-cells complement_equiv
tee -q -a $complement_log equiv_induct -seq 1 -ignore-unknown-cells complement_equiv
tee -a $complement_log equiv_status -assert complement_equiv
set pairs [llength [tee -q -s result.string select -list {t:$equiv}]]
puts "complement: proof passed, $pairs pairs equal"

# Return to the rewritten netlist
design -load after_complement
design -delete before_complement
design -delete after_complement
