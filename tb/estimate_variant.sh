#!/bin/sh
# ============================================================================
# estimate_variant.sh  Project copies for the estimate-in-use figure
# ============================================================================
#
# Usage: tb/estimate_variant.sh VARIANT DIR
#
# Copies the tracked files of the working tree into DIR and edits the copy.
# The project's own files are never changed. Variants:
#
#   broadcast  a third register stage in mic_broadcast, so every estimate
#              reaches the tiles' est_* ports one cycle later. Vectors as
#              committed.
#   delay      a second register on the delay buffer's dly_* outputs, so the
#              first symbol of each window reaches the tiles' delayed-sample
#              registers, and meets its estimate, one cycle later. The copy's
#              model gets the same extra stage and its vectors are written
#              again, so that the outputs match and only the figure differs.
#   short      no design change. The workload vectors end at edge 900, too
#              early for the 64 windows that the figure needs.
#
# Then run the bench of the copy from DIR, for example
#   cd DIR && signoff run signoff/tucana_mic.toml --only bench,goals --out OUT

set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 broadcast|delay|short DIR" >&2
  exit 2
fi
variant=$1
target=$2
source=$(cd "$(dirname "$0")/.." && pwd)

case "$variant" in
  broadcast|delay|short) ;;
  *) echo "unknown variant $variant" >&2; exit 2 ;;
esac

# Only a directory that this script wrote is replaced
if [ -e "$target" ] && [ ! -f "$target/.estimate_variant" ]; then
  echo "$target exists and was not written by $0" >&2
  exit 1
fi
rm -rf "$target"
mkdir -p "$target"
echo "$variant" > "$target/.estimate_variant"
(cd "$source" && git ls-files -z | xargs -0 tar -cf -) | tar -xf - -C "$target"

# Each edit must match exactly once
edit() {
  file=$1
  pattern=$2
  script=$3
  found=$(grep -c -- "$pattern" "$target/$file" || true)
  if [ "$found" -ne 1 ]; then
    echo "$file: '$pattern' found $found times, expected once" >&2
    exit 1
  fi
  sed -i -e "$script" "$target/$file"
}

case "$variant" in
  broadcast)
    f=rtl/mic_broadcast.v
    edit $f '^  reg        out_valid_q;$' \
      's/^  reg        out_valid_q;$/&\n  reg [15:0] extra_value_q;\n  reg [1:0]  extra_level_q;\n  reg        extra_valid_q;/'
    edit $f 'out_value_q   <= relay_value_q;' \
      's/out_value_q   <= relay_value_q;/extra_value_q <= relay_value_q;\n    out_value_q   <= extra_value_q;/'
    edit $f 'out_level_q   <= relay_level_q;' \
      's/out_level_q   <= relay_level_q;/extra_level_q <= relay_level_q;\n    out_level_q   <= extra_level_q;/'
    edit $f 'out_valid_q   <= 1.b0;' \
      's/out_valid_q   <= 1.b0;/&\n      extra_valid_q <= 1'"'"'b0;/'
    edit $f 'out_valid_q   <= relay_valid_q;' \
      's/out_valid_q   <= relay_valid_q;/extra_valid_q <= relay_valid_q;\n      out_valid_q   <= extra_valid_q;/'
    ;;
  delay)
    f=rtl/mic_delay_buffer.v
    edit $f '^  // Ingress-strip register$' \
      's/^  \/\/ Ingress-strip register$/  reg [767:0] extra_data;\n  reg         extra_valid;\n  reg         extra_first;\n  reg         extra_change;\n\n&/'
    edit $f '^    dly_data <= distributed_data;$' \
      's/^    dly_data <= distributed_data;$/    extra_data <= distributed_data;\n    dly_data   <= extra_data;/'
    edit $f '^      dly_valid          <= 1.b0;$' \
      's/^      dly_valid          <= 1.b0;$/&\n      extra_valid        <= 1'"'"'b0;\n      extra_first        <= 1'"'"'b0;\n      extra_change       <= 1'"'"'b0;/'
    edit $f '^      dly_valid          <= distributed_valid;$' \
      's/^      dly_valid          <= distributed_valid;$/      extra_valid        <= distributed_valid;\n      dly_valid          <= extra_valid;/'
    edit $f '^      dly_first          <= distributed_first;$' \
      's/^      dly_first          <= distributed_first;$/      extra_first        <= distributed_first;\n      dly_first          <= extra_first;/'
    edit $f '^      dly_change         <= distributed_change;$' \
      's/^      dly_change         <= distributed_change;$/      extra_change       <= distributed_change;\n      dly_change         <= extra_change;/'

    m=model/tucana_mic.py
    edit $m '^DELAYED_STAGE = BUFFER_DELAY + 5$' 's/^DELAYED_STAGE = BUFFER_DELAY + 5$/DELAYED_STAGE = BUFFER_DELAY + 6/'
    edit $m '^OUTPUT_STAGE  = BUFFER_DELAY + 10$' 's/^OUTPUT_STAGE  = BUFFER_DELAY + 10$/OUTPUT_STAGE  = BUFFER_DELAY + 11/'
    (cd "$target" && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py)
    ;;
  short)
    # Edges 0 to 899, and the APB lines of pclk edges before 80 (800 ns)
    cases=$target/tests/cases/workload
    awk '/^#/ { print; next } { if (++edges <= 900) print }' "$source/tests/cases/workload/core.txt" > "$cases/core.txt"
    awk '/^#/ || $1 < 80' "$source/tests/cases/workload/apb.txt" > "$cases/apb.txt"
    ;;
esac

echo "variant $variant written to $target"
git diff --no-index --stat -- "$source/rtl" "$target/rtl" || true
git diff --no-index --stat -- "$source/model" "$target/model" || true
git diff --no-index --stat -- "$source/tests/cases/workload" "$target/tests/cases/workload" || true
