#!/bin/bash
# Simulation front end

set -u

fail() {
    echo "simulate: $*" >&2
    exit 2
}

usage="usage: simulate.sh build top=TOP out=DIR [jobs=N] [cells=@LIST ...] [param:NAME=VALUE ...]
                  [define:NAME[=VALUE] ...] [assertions] [random_start] [timing_checks] -- FILE... | @LIST
       simulate.sh run top=TOP [jobs=N] [cells=@LIST ...] [nospecify] [define:NAME[=VALUE] ...]
                  -- FILE... | @LIST [-- +PLUSARG ...]
       simulate.sh version"

[ $# -gt 0 ] || fail "no command given
$usage"
command=$1
shift

case $command in
    build | run | version) ;;
    help | -h | --help)
        echo "$usage"
        exit 0
        ;;
    *) fail "unknown command '$command'
$usage" ;;
esac

# Read the words before the sources
top=
out=
jobs=${THREADS:-}
assertions=0
random_start=0
timing_checks=0
nospecify=0
params=()
defines=()
cell_lists=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    word=$1
    shift
    case $command:$word in
        build:top=* | run:top=*) top=${word#top=} ;;
        build:out=*) out=${word#out=} ;;
        build:jobs=* | run:jobs=*) jobs=${word#jobs=} ;;
        build:cells=@?* | run:cells=@?*) cell_lists+=("${word#cells=@}") ;;
        build:cells=* | run:cells=*) fail "cell models '$word' are not cells=@LIST" ;;
        build:param:*)
            param=${word#param:}
            [[ $param =~ ^[A-Za-z_][A-Za-z0-9_]*=.+$ ]] || fail "parameter '$word' is not param:NAME=VALUE"
            params+=("$param")
            ;;
        build:define:* | run:define:*)
            define=${word#define:}
            [[ $define =~ ^[A-Za-z_][A-Za-z0-9_]*(=.*)?$ ]] || fail "macro '$word' is not define:NAME or define:NAME=VALUE"
            defines+=("$define")
            ;;
        build:assertions) assertions=1 ;;
        build:random_start) random_start=1 ;;
        build:timing_checks) timing_checks=1 ;;
        run:nospecify) nospecify=1 ;;
        *) fail "unknown word '$word' for $command" ;;
    esac
done

if [ "$command" = version ]; then
    [ $# -eq 0 ] || fail "version takes no sources"
    command -v poppy > /dev/null || fail "poppy not found"
    poppy --version || fail "poppy gives no version"
    poppy verilate --version 2> /dev/null | head -n 1
    exit 0
fi

[ $# -gt 0 ] || fail "no '--' before the sources"
shift
[ -n "$top" ] || fail "$command needs top=TOP"
[[ $top =~ ^[A-Za-z_][A-Za-z0-9_$]*$ ]] || fail "top '$top' is not a module name"
if [ -n "$jobs" ]; then
    [[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "jobs '$jobs' is not a positive number"
fi

# Expand the source files and lists
# A list names one file a line, with $VARIABLE taken from the environment, and holds nothing else.
sources=()
expand() {
    local line=$1 where=$2 name value
    while [[ $line =~ \$\{?([A-Za-z_][A-Za-z0-9_]*)\}? ]]; do
        name=${BASH_REMATCH[1]}
        [ -n "${!name+set}" ] || fail "$where: $name is not set"
        value=${!name}
        line=${line/"${BASH_REMATCH[0]}"/$value}
    done
    expanded=$line
}
add_file() {
    local path=$1 where=$2 kind=${3:-}
    [ -f "$path" ] || fail "$where: missing source $path"
    if [ "$kind" = library ]; then
        sources+=(-v "$path")
    else
        sources+=("$path")
    fi
}
read_list() {
    local list=$1 kind=${2:-} number=0 line
    [ -f "$list" ] || fail "missing file list $list"
    while IFS= read -r line || [ -n "$line" ]; do
        number=$((number + 1))
        line=${line%$'\r'}
        line=${line#"${line%%[![:space:]]*}"}
        line=${line%"${line##*[![:space:]]}"}
        case $line in
            "" | "#"* | "//"*) continue ;;
        esac
        expand "$line" "$list:$number"
        line=$expanded
        case $line in
            -* | +* | define:*)
                fail "$list:$number: '$line' is not a file, and a list holds only files"
                ;;
            *[[:space:]]*)
                fail "$list:$number: more than one word in '$line'"
                ;;
            *)
                add_file "$line" "$list:$number" "$kind"
                ;;
        esac
    done < "$list"
}

# Read the cell models as libraries
# FUNCTIONAL selects the functional views of the sky130 cells and of the IHP SRAM. The sky130 flops
# put UNIT_DELAY, which no model defines, before each primitive, so it is defined empty wherever a
# model uses it.
functional=0
unit_delay=0
for list in "${cell_lists[@]}"; do
    first=${#sources[@]}
    read_list "$list" library
    [ ${#sources[@]} -gt "$first" ] || fail "cell model list $list names no file"
    functional=1
    for path in "${sources[@]:$first}"; do
        if [ "$path" != -v ] && grep -q '`UNIT_DELAY' "$path"; then
            unit_delay=1
        fi
    done
done
[ $functional -eq 0 ] || defines+=(FUNCTIONAL)
[ $unit_delay -eq 0 ] || defines+=(UNIT_DELAY=)

# Read the sources
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    case $1 in
        @*) read_list "${1#@}" ;;
        -* | +*) fail "'$1' is not a source file" ;;
        *) add_file "$1" "sources" ;;
    esac
    shift
done
[ ${#sources[@]} -gt 0 ] || fail "no source files after '--'"

plusargs=()
if [ $# -gt 0 ]; then
    [ "$command" = run ] || fail "build takes no plusargs, give them to the executable"
    shift
    for word in "$@"; do
        [[ $word == +* ]] || fail "'$word' after the second '--' is not a plusarg"
        plusargs+=("$word")
    done
fi

options=()
for define in "${defines[@]}"; do
    options+=("-D$define")
done

# Four-state run
if [ "$command" = run ]; then
    command -v poppy > /dev/null || fail "poppy not found"
    options+=(--top "$top" --timescale 1ns/1ps)
    [ -z "$jobs" ] || options+=(--threads "$jobs")
    [ $nospecify -eq 0 ] || options+=(+nospecify)
    exec poppy sim "${options[@]}" "${sources[@]}" "${plusargs[@]}"
fi

# Compiled build
command -v poppy > /dev/null || fail "poppy not found"
[ -n "$out" ] || fail "build needs out=DIR"
if [ $timing_checks -eq 1 ]; then
    fail "timing_checks: the compiled build runs no timing checks of specify blocks, use run"
fi
for param in "${params[@]}"; do
    options+=("-G$param")
done
[ $assertions -eq 0 ] || options+=(--assert)
[ $random_start -eq 0 ] || options+=(--x-initial unique --x-assign unique)
[ -z "$jobs" ] || options+=(-j "$jobs")
mkdir -p "$out" || fail "cannot create $out"
executable=$out/$top
model=$top
[ $random_start -eq 0 ] || model=$top.model
rm -f "$executable" "$out/$model"

echo "simulate: building $top in $out${jobs:+ with $jobs jobs}"
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out" -o "$model" "${options[@]}" "${sources[@]}"
status=$?
if [ $status -ne 0 ]; then
    echo "simulate: build of $top failed, exit code $status" >&2
    exit $status
fi
[ -x "$out/$model" ] || fail "build of $top left no executable $out/$model"

# Start every register at random, from the seed given as +start_seed=N (1 by default)
if [ $random_start -eq 1 ]; then
    cat > "$executable" <<EOF
#!/bin/sh
seed=1
for word in "\$@"; do
    case \$word in
        +start_seed=*) seed=\${word#+start_seed=} ;;
    esac
done
exec "\$(dirname "\$0")/$model" +verilator+rand+reset+2 "+verilator+seed+\$seed" "\$@"
EOF
    chmod +x "$executable" || fail "cannot write $executable"
fi
echo "simulate: built $executable"
