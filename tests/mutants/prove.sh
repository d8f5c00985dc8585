#!/bin/sh
# ---------------------------------------------------------------
# prove.sh: proofs that the surviving mutants change no port
# ---------------------------------------------------------------
# usage: tests/mutants/prove.sh [OUT_DIR]
# Each proof runs in a folder of its own under OUT_DIR. A proof passes only
# when the prover shows that every assertion holds, and a run on a bad input
# only when it finds a trace that breaks one; a proof left undecided fails,
# as does one whose harness does not elaborate.
# Both copies of a design start with registers and memories at 0 and with
# rst_n low in the first cycle, and scan_en is held at 0.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/mutants}
PROOFS=$ROOT/tests/mutants
CASES=$ROOT/tests/cases/mutants
RTL=$ROOT/rtl
PKG=$RTL/pbc_bank_pkg.sv
GATE="$ROOT/sim/cells/ICGx1_ASAP7_75t_R.sv $RTL/pbc_clock_gate.sv"
failed=0

# $1 folder, $2 name of the copy, $3 source, then patches in order: writes
# the patched copy and prints its path. The prover takes one clock, so each
# clock-gated register block becomes a block on clk with the gate's enable,
# which is what the gate does with scan_en at 0.
patched() {
  mkdir -p "$1"
  copy=$1/$2.sv
  cp "$3" "$copy"
  source=$3
  shift 3
  for patch_file in "$@"; do
    if ! patch --quiet --fuzz=0 "$copy" < "$patch_file" >&2; then
      echo "FAIL  $patch_file does not apply to $source" >&2
      rm -f "$copy"
    fi
  done
  echo "$copy"
}

# $1 name, $2 expected end, $3 top, $4 defines, then the sources.
# Every register takes the one clock of the harness, and every assertion
# becomes an output of the AIG that the prover must show to stay low.
prove() {
  name=$1
  expected=$2
  top=$3
  defines=$4
  shift 4
  dir=$OUT/$name
  mkdir -p "$dir"
  rm -f "$dir/$name.aig" "$dir/abc.log"
  yosys -q -l "$dir/yosys.log" -p "plugin -i slang; read_slang --unroll-limit 100000 $defines --top $top $*; prep -top $top;
    chformal -lower; flatten; memory_map; opt_clean; setundef -zero -init; setundef -undriven -anyseq;
    formalff -clk2ff; dffunmap; techmap; opt_clean; aigmap; opt_clean;
    write_aiger -I -B -zinit -map $dir/$name.aim $dir/$name.aig" > /dev/null 2>&1
  if [ -f "$dir/$name.aig" ]; then
    timeout 3600 yosys-abc -c "read_aiger $dir/$name.aig; fold; strash; print_stats; dprove -v -T 1800" \
      > "$dir/abc.log" 2>&1
  fi
  if [ ! -f "$dir/$name.aig" ]; then
    status="NOT BUILT"
  elif grep -q 'Networks are equivalent' "$dir/abc.log" 2>/dev/null; then
    status=PASS
  elif grep -qi 'Networks are not equivalent' "$dir/abc.log" 2>/dev/null; then
    status=FAIL
  else
    status=UNDECIDED
  fi
  if [ "$status" = "$expected" ]; then
    echo "pass  $name: $status on $(sed -n 's/.*lat = *\([0-9]*\).*/\1/p' "$dir/abc.log" | head -1) registers, as expected"
  else
    echo "FAIL  $name: $status, expected $expected (see $dir)"
    failed=1
  fi
}

# $1 name, $2 expected end, $3 defines, $4 mutant patch
prove_write() {
  original=$(patched "$OUT/$1" write_original "$RTL/pbc_bank_write.sv" "$PROOFS/write_gate_enable.patch")
  mutant=$(patched "$OUT/$1" write_mutant "$RTL/pbc_bank_write.sv" "$4" "$PROOFS/write_gate_enable.patch")
  prove "$1" "$2" pbc_write_lemma "$3" "$PKG" $GATE "$original" "$mutant" "$PROOFS/pbc_write_lemma.sv"
}

prove_desc() {
  ingress=$(patched "$OUT/$1" ingress "$RTL/pbc_ingress.sv")
  mutant=$(patched "$OUT/$1" desc_mutant "$RTL/pbc_desc.sv" "$3")
  prove "$1" "$2" pbc_desc_proof "" "$ingress" "$RTL/pbc_desc.sv" "$mutant" "$PROOFS/pbc_desc_proof.sv"
}

# ===============================================================
# Bank survivor 17: the tag clear visits the sets in another order
# ===============================================================
# The draw does not name the way, so each way is proved. The proof holds
# the write ports alone to each other and takes nothing from the tag
# macros' contents: both orders write every set of every way with the same
# invalid entry before init_done, and no read is taken before then.
for way in 0 1 2 3; do
  prove_write write_clear_order_way$way PASS "-D MUTANT_CLEAR_ORDER -D MUTANT_WAY=$way" \
    "$PROOFS/bank17_clear_order.patch"
done

# ===============================================================
# Top survivor of an earlier draw: the used bit of the queue head
# ===============================================================
# The queue holds its descriptors in registers, and no macro takes part.
prove_desc desc_head_used PASS "$PROOFS/top108_descriptor_head.patch"

# ===============================================================
# Bad inputs
# ===============================================================
# Each proof must fail where a port can tell: a clear that skips the odd
# sets, and a queue head that ignores its ended bit.
prove_write bad_clear_even_sets FAIL "-D MUTANT_CLEAR_ORDER -D MUTANT_WAY=2" "$CASES/clear_even_sets.patch"
prove_desc bad_desc_head_ended FAIL "$CASES/descriptor_head_ended.patch"

exit $failed
