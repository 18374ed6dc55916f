#!/bin/sh
# Build and run one Murphi model with rumur.
# usage: run_model.sh MODEL.m OUTDIR NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error the variant must report.
set -u

model=$1
outdir=$2
name=$3
expect=$4
shift 4

# Variants run on one thread, so that the breadth-first search is
# deterministic and reports the shortest trace.
threads=${MODEL_THREADS:-4}
if [ "$expect" != pass ]; then
  threads=1
fi
seconds=${MODEL_SECONDS:-300}

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found, install the Debian package rumur" >&2
  exit 2
fi

mkdir -p "$outdir"
source="$outdir/$name.m"
cp "$model" "$source"

# constant overrides
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "model: $name has no constant $constant" >&2
    exit 2
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

rumur --threads "$threads" --deadlock-detection stuck --output "$outdir/$name.c" "$source" || exit 2
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread || exit 2

start=$(date +%s)
timeout "$seconds" "$outdir/$name" >"$outdir/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "model: $name ran past $seconds s" >&2
  exit 1
fi

figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$outdir/$name.log" | sed 's/^[[:space:]]*//')
if [ -z "$figures" ]; then
  echo "model: $name printed no state count, see $outdir/$name.log" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$outdir/$name.log"; then
    grep -A2 'error trace for the error' "$outdir/$name.log" >&2
    echo "model: $name FAILED, trace in $outdir/$name.log" >&2
    exit 1
  fi
  echo "model: $name passed, $figures, $elapsed s wall"
else
  # A counterexample variant must fail, and with the error it was written for.
  if [ $status -eq 0 ] || ! grep -A2 'error trace for the error' "$outdir/$name.log" | grep -qF "$expect"; then
    echo "model: $name did not report \"$expect\", see $outdir/$name.log" >&2
    exit 1
  fi
  echo "model: $name reported \"$expect\" as expected, $figures, $elapsed s wall"
fi
