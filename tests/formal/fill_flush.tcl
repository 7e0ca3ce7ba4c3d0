# Product machine of atp_merge and a variant of it, each joined with atp_lookup
yosys -import
set out $::env(FORMAL_OUT)
set sources [list rtl/atp_pkg.sv tests/formal/cells.sv rtl/atp_clock_gate.sv rtl/atp_lookup.sv rtl/atp_merge.sv \
               $out/atp_merge_variant.sv tests/formal/fill_flush.sv]

# both sides, flat
foreach {variant side} {0 fill_flush_reference 1 fill_flush_variant} {
  yosys read_slang --no-implicit-memories -G VARIANT=$variant --top fill_flush_side {*}$sources
  yosys rename fill_flush_side $side
}
yosys proc
opt_clean

# Every register and latch becomes logic on the solver's step, so the registers behind the page and
# frame clock gates load only when their gate opens. Each undefined value that the RTL leaves in a
# branch becomes a free value of its own on each side, and both sides start from zeros.
clk2fflogic
setundef -anyseq
setundef -zero -init
opt -keepdc

# Each signal of the variant that has a twin of its name in the reference is replaced by the twin
# wherever it is read, and an assertion checks that the two agree. The blacklist names the signals
# that may differ and so stay apart: the fill load, the fill register's entry and translation, and
# the lookup's signals that carry the translation to the ways. The side's ports compare those only
# while the register is valid or a way uses them. The blacklist file holds names alone, because
# every word in it is taken as a name.
equiv_make -blacklist tests/formal/fill_flush.blacklist fill_flush_reference fill_flush_variant fill_flush_product
hierarchy -top fill_flush_product
techmap -map tests/formal/equiv_assert.v
opt -keepdc
write_rtlil $out/product.il
