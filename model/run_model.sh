#!/bin/sh
# ============================================================================
# run_model.sh  Build and check one Murphi model variant
# ============================================================================
#
# run_model.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must report.

set -u
name=$1
model=$2
expect=$3
shift 3

out=build/model
mkdir -p $out

# variant constants
cp $model $out/$name.m
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -Eq "^  $key +: " $out/$name.m || { echo "MODEL FAIL $name: no constant $key"; exit 1; }
  sed -i -E "s/^(  $key +: )[0-9]+;/\1$value;/" $out/$name.m
done

# verifier
rumur --quiet --threads 1 --deadlock-detection stuck --colour off \
  --output $out/$name.c $out/$name.m || { echo "MODEL FAIL $name: rumur"; exit 1; }
cc -std=c11 -O2 -mcx16 -o $out/$name $out/$name.c -lpthread 2>$out/$name.cc.log \
  || { echo "MODEL FAIL $name: compile"; exit 1; }

start=$(date +%s)
timeout 300 $out/$name > $out/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $out/$name.log | tail -1)

if [ $status -eq 124 ]; then
  echo "MODEL FAIL $name: no verdict in 300 s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "MODEL FAIL $name: no state count in $out/$name.log"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" $out/$name.log; then
    echo "MODEL PASS $name: no error, $states states, $seconds s"
    exit 0
  fi
  error=$(grep -A2 "error trace for" $out/$name.log | tail -1 | sed 's/^[[:space:]]*//')
  echo "MODEL FAIL $name: $error ($states states, trace in $out/$name.log)"
  exit 1
fi

if [ $status -ne 0 ] && grep -A2 "error trace for" $out/$name.log | grep -q "$expect"; then
  events=$(grep -c "^Rule " $out/$name.log)
  echo "MODEL PASS $name: counterexample found ($expect), $events events, $states states, $seconds s"
  exit 0
fi
echo "MODEL FAIL $name: expected counterexample ($expect) not found"
exit 1
