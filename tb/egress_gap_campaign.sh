#!/bin/bash
# Egress gap campaign: +test=egress_gap over seeds and mixes, two runs at a time,
# one line a run in the table.
# usage: tb/egress_gap_campaign.sh SIM LOGDIR TABLE [extra plusargs...]
sim=$1
logs=$2
table=$3
shift 3
extra="$*"
echo 1000 > /proc/self/oom_score_adj
mkdir -p "$logs"

# RUN LIST
# name mix seed window_ns
cases=()
for seed in $(seq 0 7); do cases+=("m3_s$seed 3 $seed 40000"); done
for seed in $(seq 1 24); do cases+=("m1_s$seed 1 $seed 12000"); done
for seed in $(seq 1 24); do cases+=("m2_s$seed 2 $seed 12000"); done
for seed in $(seq 5 16); do cases+=("m2_long_s$seed 2 $seed 100000"); done

one_run() {
  local name=$1 mix=$2 seed=$3 window=$4
  local start=$(date +%s)
  timeout 1800 "$sim" +test=egress_gap +workload_mix=$mix +seed=$seed +window_ns=$window $extra \
    > "$logs/$name.log" 2>&1
  echo "$(( $(date +%s) - start ))" > "$logs/$name.time"
}

for entry in "${cases[@]}"; do
  one_run $entry &
  while [ "$(jobs -r | wc -l)" -ge 2 ]; do sleep 2; done
done
wait

# TABLE
figure() { value=$(grep -m1 "^FIGURE $1 " "$2" | awk '{print $3}'); echo "${value:--}"; }
{
  printf "%-14s %3s %5s %7s %12s %12s %7s %7s %12s %5s %6s %5s\n" run mix seed window egress_12us egress_run \
    pairs lapses lapses_12us worst result secs
  for entry in "${cases[@]}"; do
    set -- $entry
    log="$logs/$1.log"
    result=FAIL
    grep -q "BENCH PASS" "$log" && result=PASS
    printf "%-14s %3s %5s %7s %12s %12s %7s %7s %12s %5s %6s %5s\n" "$1" "$2" "$3" "$4" \
      "$(figure egress_part_gbps "$log")" "$(figure egress_run_gbps "$log")" "$(figure gap_pairs "$log")" \
      "$(figure gap_lapses "$log")" "$(figure gap_lapses_part "$log")" "$(figure gap_worst_idle "$log")" \
      "$result" "$(cat "$logs/$1.time")"
  done
} > "$table"

# SUMMARY PER MIX AND WINDOW
awk 'NR > 1 {
       key = "mix " $2 ", window " $4 " ns"
       runs[key]++
       if ($5 !~ /^[0-9]/ || $6 !~ /^[0-9]/) { missing[key]++; next }
       if ($5 < 200.0) below[key]++
       if (!(key in worst) || $5 < worst[key]) worst[key] = $5
       if (!(key in worst_run) || $6 < worst_run[key]) worst_run[key] = $6
       if ($8 > 0) lapsed[key]++
       lapses[key] += $8
       if ($10 > idle[key]) idle[key] = $10
     }
     END {
       for (key in runs)
         printf "%s: %d runs (%d without figures), %d below 200.000 in 12 us (worst %s, over the run %s), " \
                "%d with lapses, %d lapses, worst idle %d\n", key, runs[key], missing[key], below[key], worst[key],
                worst_run[key], lapsed[key], lapses[key], idle[key]
     }' "$table" | sort >> "$table"
cat "$table"
