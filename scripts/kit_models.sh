# Kit simulation models for Icarus, sourced by the simulation scripts.
# kit_models DIR prints the model files, one a line. Icarus rejects the
# standard-cell library's specify blocks (ifnone on edge paths), so a copy
# without them is made in DIR, which lies under build/. The flops read
# delayed_* copies of their inputs that only those blocks drive, so the copy
# ties each to its pin.

kit_models() {
  local dir=$1
  local ref=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
  local cells=$ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  local file
  for file in "$cells" "$ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$ref/sg13g2_io/verilog/sg13g2_io.v" \
    "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || { echo "missing kit model $file" >&2; return 1; }
  done
  mkdir -p "$dir" || return 1

  # Written under a private name and then moved, as runs may share DIR.
  sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e '/^[[:space:]]*wire delayed_/s/delayed_\([A-Z_]*\)/delayed_\1 = \1/g' \
    "$cells" > "$dir/sg13g2_stdcell.v.$$" && mv "$dir/sg13g2_stdcell.v.$$" "$dir/sg13g2_stdcell.v" || return 1

  # The bond pads that the flow places on the pad cells have no model.
  echo 'module bondpad_70x70 (inout pad); endmodule' > "$dir/bondpad.v.$$" && mv "$dir/bondpad.v.$$" "$dir/bondpad.v" || return 1

  echo "$dir/sg13g2_stdcell.v"
  echo "$dir/bondpad.v"
  echo "$ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$ref/sg13g2_io/verilog/sg13g2_io.v"
  echo "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}

# Design file, testbench folder and work folder
# GREGALE_DESIGN (default design.json), GREGALE_TESTS (default tests) and
# CHECKS_DIR (default build/checks) select another design or release. A
# relative path is taken from the project root, as the design file's own
# entries are.
project_path() {
  local root=$1
  local path=$2
  case $path in
    /*) echo "$path" ;;
    *) echo "$root/$path" ;;
  esac
}

design_file() {
  project_path "$1" "${GREGALE_DESIGN:-design.json}"
}

tests_dir() {
  project_path "$1" "${GREGALE_TESTS:-tests}"
}

checks_dir() {
  project_path "$1" "${CHECKS_DIR:-build/checks}"
}

# A path as a log names it, from the project root where it lies below it
shown_path() {
  local root=$1
  local path=$2
  echo "${path#"$root"/}"
}

# RTL files of the chip, in the design file's order
design_files() {
  local root=$1
  local design
  design=$(design_file "$root")
  [ -f "$design" ] || { echo "design file $design does not exist" >&2; return 1; }
  python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[1], f) for f in json.load(open(sys.argv[2]))["files"]))' "$root" "$design"
}
