# ===========================================================================
# stage.sh  Content-keyed stage skipping for flow scripts
# ===========================================================================
# Usage: source flow/stage.sh; stage_key OUTDIR file...; stage_fresh OUTDIR && exit 0; ...; stage_done OUTDIR
# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout gets new dates while build/ may survive.

stage_key() {
    local dir=$1
    shift
    mkdir -p "$dir"
    cat "$@" | sha256sum | cut -d' ' -f1 > "$dir/key.new"
}

stage_fresh() {
    local dir=$1
    [ -f "$dir/key" ] && [ -f "$dir/done" ] && cmp -s "$dir/key" "$dir/key.new"
}

stage_done() {
    local dir=$1
    mv "$dir/key.new" "$dir/key"
    touch "$dir/done"
}

stage_begin() {
    local dir=$1
    rm -f "$dir/done"
}
