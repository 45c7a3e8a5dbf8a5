#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_stage.sh : rerun a flow stage only when its inputs' content changes
# ------------------------------------------------------------------------------
# Usage: run_stage.sh STAMP INPUT... -- COMMAND...
# The stamp holds the SHA-256 of every input file's content (upstream stamps
# included) and of the command line, so a fresh checkout, with new file dates
# and at another path, reuses a kept build/.
set -euo pipefail

stamp=$1
shift

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "run_stage: no command after --" >&2
    exit 2
fi
shift

# Dry run of make
# Make runs a recipe line that names $(MAKE) even under -n, as slice-synth
# does. The stage is only shown then, because a stamp written after the dry
# sub-make would mark a stage done that never ran.
make_flags=${MAKEFLAGS:-}
make_flags=${make_flags%% *}
if [[ $make_flags != -* && $make_flags == *n* ]]; then
    echo "run_stage: $stamp: $*"
    exit 0
fi

for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "run_stage: missing input $file" >&2
        exit 2
    fi
done

# Checkout paths
# The key names the checkout and its build folder by a fixed token, so that a
# checkout at another path, or build/ linked to another folder, keeps its
# stages. Make's abspath gives the physical path and the shell the logical one.
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
root_physical=$(cd "$root" && pwd -P)
build_target=
if [ -L "$root/build" ]; then
    build_target=$(readlink -f "$root/build")
fi

# Longest path first, and only whole path names
checkout_free() {
    STAGE_ROOT=$root STAGE_ROOT_PHYSICAL=$root_physical STAGE_BUILD_TARGET=$build_target perl -pe '
        BEGIN {
            @rules = map  { [qr{(?<![\w.+~\@/-])\Q$_->[0]\E(?![\w.+~\@-])}, $_->[1]] }
                     sort { length($b->[0]) <=> length($a->[0]) }
                     grep { length $_->[0] }
                     ([$ENV{STAGE_BUILD_TARGET},  "\@CHECKOUT\@/build"],
                      [$ENV{STAGE_ROOT_PHYSICAL}, "\@CHECKOUT\@"],
                      [$ENV{STAGE_ROOT},          "\@CHECKOUT\@"]);
        }
        for my $rule (@rules) {
            s/$rule->[0]/$rule->[1]/g;
        }'
}

# Netlists are hashed without the source attributes of yosys, because those
# name the checkout that ran synthesis. Content is never rewritten by path: a
# kept file names the checkout that wrote it, which this one cannot know.
content_digest() {
    case $1 in
        *.v) sed '/^ *(\* src = "[^"]*" \*)$/d' "$1" | sha256sum ;;
        *)   sha256sum < "$1" ;;
    esac
}

digest=$(
    {
        for file in "${inputs[@]}"; do
            printf '%s ' "$file"
            content_digest "$file"
        done
        printf '%s\n' "$*"
    } | checkout_free | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] && [ -z "${FORCE_STAGE:-}" ]; then
    echo "run_stage: $stamp is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
