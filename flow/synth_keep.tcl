# Slang gives every instance a module of its own (cost_compare$PATH). Each cost_compare
# keeps its hierarchy, so that its tie_carry input stays one net that a metal change can find.
setattr -mod -set keep_hierarchy 1 cost_compare*
