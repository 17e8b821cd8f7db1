# ============================================================================
# range_unit.ys : port equivalence of flc_range_unit and a mutated copy
# ============================================================================
# Run by make mutant-proofs from the project root on the mutated copy that
# the target writes with sed to build/mutant_proofs/flc_range_unit.sv. The
# gold and the gate design are matched by name, so every register and port
# of the unit must be proven equal, the outputs among them.
read_slang rtl/flc_pkg.sv rtl/flc_range_unit.sv --top flc_range_unit
proc
opt_clean
rename flc_range_unit gold
design -stash gold
read_slang rtl/flc_pkg.sv build/mutant_proofs/flc_range_unit.sv --top flc_range_unit
proc
opt_clean
rename flc_range_unit gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
