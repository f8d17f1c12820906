#!/bin/bash
# Antenna check of the final GDS with a stricter copy of the kit's KLayout deck
set -u
cd "$(dirname "$0")/.."

gds=${ANTENNA_GDS:-build/flow/final.gds}
build=${ANTENNA_BUILD:-build/own_checks/antenna_strict}
report=${ANTENNA_REPORT:-}
threads=${ANTENNA_THREADS:-4}
time_limit=${ANTENNA_TIMEOUT:-10800}
allowance=${ANTENNA_ALLOWANCE:-220}
top_cell=icecap_crx

fail() {
  echo "FAIL $1"
  echo "antenna_strict: $2"
  exit 1
}

command -v python3 > /dev/null || fail "tool: python3 not found" "nothing checked"

# Strict deck
# The kit's deck lets a diode clear a net on every layer once any layer
# joins it, and a gate's driver counts as a diode. The abstracts of the
# SRAMs carry no antenna values, so the router's check cannot see the
# gates behind their pins, and the kit's deck passes a long lower-metal
# stub to such a pin whenever the driver joins on a higher metal. Each
# layer's ratio is therefore counted unless a diode is already joined at
# that layer, and no net is taken as protected for the whole stack.
if [ -z "$report" ]; then
  rule_decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  kit_deck=$rule_decks/antenna.drc
  [ -f "$kit_deck" ] || fail "deck: $kit_deck missing (the kit's antenna deck)" "nothing checked"
  [ -f "$rule_decks/sg13g2_tech_default.json" ] || \
    fail "deck: $rule_decks/sg13g2_tech_default.json missing (the deck's rule values)" "nothing checked"
  [ -f "$gds" ] || fail "input: $gds missing (the final GDS)" "nothing checked"
  command -v klayout > /dev/null || fail "tool: klayout not found" "nothing checked"
  mkdir -p "$build"

  no_diode_flag='s/area(d) > 0.16 ? 1 : 0/0/'
  diode_per_layer='s/{ var =>/{ "d" => diode, var =>/'
  layer_ratio='s/area(#{var})/area(d) > 0.16 ? 0 : &/'
  kit_directory="s|^ *script_dir = .*|script_dir = '$rule_decks'|"

  # Each edit must change exactly one line, or the copy would silently be
  # the plain deck (or something else) after a kit update.
  for edit in "$no_diode_flag" "$diode_per_layer" "$layer_ratio" "$kit_directory"; do
    count=$(sed -n "${edit}p" "$kit_deck" | wc -l)
    [ "$count" -eq 1 ] || \
      fail "deck: edit '$edit' changes $count lines of $kit_deck (exactly 1)" "strict deck not built, nothing checked"
  done

  strict_deck=$build/antenna_strict.drc
  sed -e "$no_diode_flag" -e "$diode_per_layer" -e "$layer_ratio" -e "$kit_directory" \
    "$kit_deck" > "$strict_deck"
  changed=$(diff "$kit_deck" "$strict_deck" | grep -c '^>')
  [ "$changed" -eq 4 ] || fail "deck: $changed lines differ from the kit's deck (4)" "nothing checked"

  # Run
  report=$build/antenna_strict.lyrdb
  rm -f "$report"
  echo "antenna_strict: $gds, $threads threads, started $(date '+%F %T')"
  start=$(date +%s)
  # KLayout has been seen to carry on after SIGTERM, so the time limit ends
  # with a kill.
  timeout --kill-after=60 "$time_limit" klayout -b -r "$strict_deck" \
    -rd input="$gds" -rd topcell="$top_cell" -rd report="$report" \
    -rd threads="$threads" -rd log="$build/deck.log" > "$build/klayout.log" 2>&1
  status=$?
  elapsed=$(($(date +%s) - start))
  echo "antenna_strict: KLayout finished in $((elapsed / 60)) min $((elapsed % 60)) s, exit $status"
  if [ "$status" -eq 124 ] || [ "$elapsed" -ge "$time_limit" ]; then
    fail "klayout: stopped after $time_limit s, see $build/klayout.log (within the time limit)" "no report"
  elif [ "$status" -ne 0 ]; then
    tail -5 "$build/klayout.log"
    fail "klayout: exit $status, see $build/klayout.log (exit 0)" "no report"
  fi
fi

[ -f "$report" ] || fail "report: $report missing (a report from the strict deck)" "nothing checked"

# Markers
# Every output of the deck's ratio rules carries the net's ratios as
# values. The metal rules are judged on the cumulative sum up to their
# layer and the via rules on the cumulative via sum, the deck's own
# names for both. The other rules (Ant.a, Ant.c, Ant.g to Ant.i) give
# no ratio, so their markers cannot stand.
python3 - "$report" "$allowance" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

report_path, allowance = sys.argv[1], float(sys.argv[2])

metal_sums = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
via_sums = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
layer_order = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]


def fail(what, consequence):
    print(f"FAIL {what}")
    print(f"antenna_strict: {consequence}")
    sys.exit(1)


def ratio_tag(category):
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if not match:
        return None
    sums = metal_sums if match.group(1) in "be" else via_sums
    return sums.get(match.group(2))


try:
    root = ElementTree.parse(report_path).getroot()
except (ElementTree.ParseError, OSError) as error:
    fail(f"report: {report_path} not readable ({error})", "nothing checked")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail(f"report: {report_path} is no KLayout report database (categories and items)", "nothing checked")

# Limits from the category descriptions
# A rule's marker stands up to the same fraction over its limit as 220
# is over the metal rules' 200, so a via rule (limit 20) allows 22.
limits = {}
for category in root.iter("category"):
    name = (category.findtext("name") or "").strip()
    found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
    if name and found:
        limits[name] = float(found.group(1))

markers = []
unread = []
for item in root.find("items").findall("item"):
    category = (item.findtext("category") or "").strip().strip("'")
    values = {}
    box = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        tagged = re.fullmatch(r"\[#(\w+)\]\s*(float|int|double):\s*(\S+)", text)
        if tagged:
            try:
                values[tagged.group(1)] = float(tagged.group(3))
            except ValueError:
                pass
            continue
        shape = re.fullmatch(r"(?:polygon|box): \((.*)\)", text)
        if shape:
            try:
                points = [tuple(map(float, point.split(","))) for point in re.split(r"[;/]", shape.group(1))]
                xs, ys = [x for x, _ in points], [y for _, y in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            except ValueError:
                box = None
    tag = ratio_tag(category)
    ratio = values.get(tag) if tag else None
    if ratio is None or ratio != ratio or category not in limits or box is None:
        unread.append((category, box, item.findtext("cell")))
        continue
    layers = tuple((layer, values.get(f"{layer}_ratio", 0.0)) for layer in layer_order)
    markers.append((category, layers, box, ratio))

# Nets
# Every gate of a net is its own marker with the net's values, and the
# GDS carries no net names, so a net is told by its per-layer ratios.
nets = {}
for category, layers, box, ratio in sorted(markers, key=lambda marker: (marker[2][0], marker[2][1])):
    net = nets.setdefault(layers, {"number": len(nets) + 1, "boxes": set(), "categories": {}})
    net["boxes"].add(box)
    net["categories"].setdefault(category, []).append(ratio)

over = []
print(f"{'rule':<18}{'net':>5}{'gates':>7}  {'location (um)':<34}{'ratio':>10}  verdict")
for layers, net in sorted(nets.items(), key=lambda entry: entry[1]["number"]):
    boxes = net["boxes"]
    x1, y1 = min(b[0] for b in boxes), min(b[1] for b in boxes)
    x2, y2 = max(b[2] for b in boxes), max(b[3] for b in boxes)
    location = f"({x1:.2f},{y1:.2f})-({x2:.2f},{y2:.2f})"
    for category, ratios in net["categories"].items():
        ratio = max(ratios)
        limit = limits[category] * allowance / 200.0
        verdict = f"over {limit:g}" if ratio > limit else f"stands (<= {limit:g})"
        if ratio > limit:
            over.append((category, net["number"], ratio, len(ratios)))
        print(f"{category:<18}{net['number']:>5}{len(ratios):>7}  {location:<34}{ratio:>10.2f}  {verdict}")
for category, box, cell in unread:
    place = f"({box[0]:.2f},{box[1]:.2f})-({box[2]:.2f},{box[3]:.2f})" if box else "no shape"
    print(f"{category:<18}{'-':>5}{'-':>7}  {place:<34}{'-':>10}  unread marker (cell {cell})")

print()
print("net  per-layer ratios")
for layers, net in sorted(nets.items(), key=lambda entry: entry[1]["number"]):
    print(f"{net['number']:>3}  " + " ".join(f"{layer} {ratio:.2f}" for layer, ratio in layers if ratio > 0))

print()
categories = sorted({marker[0] for marker in markers} | {marker[0] for marker in unread})
for category in categories:
    ratios = [marker[3] for marker in markers if marker[0] == category]
    category_nets = sum(1 for net in nets.values() if category in net["categories"])
    count_over = sum(1 for entry in over if entry[0] == category)
    count_unread = sum(1 for entry in unread if entry[0] == category)
    worst = f"worst {max(ratios):.2f}" if ratios else "no ratio"
    print(f"{category}: markers {len(ratios) + count_unread}, nets {category_nets}, over {count_over}, "
          f"unread {count_unread}, {worst}")

failures = 0
if unread:
    names = ", ".join(sorted({entry[0] for entry in unread}))
    print(f"FAIL unread: no ratio on {len(unread)} of {len(markers) + len(unread)} markers ({names}) "
          f"(a ratio on every marker)")
    failures += 1
if over:
    worst = max(over, key=lambda entry: entry[2])
    over_nets = {entry[1] for entry in over}
    print(f"FAIL ratio: {worst[2]:.2f} on net {worst[1]} ({worst[0]}), {len(over_nets)} of {len(nets)} nets over "
          f"(at most {allowance:g} on a 200 limit)")
    failures += 1
if failures:
    sys.exit(1)
net_count = "1 net" if len(nets) == 1 else f"{len(nets)} nets"
print(f"antenna_strict: {len(markers)} markers on {net_count}, every ratio within the allowance")
EOF
