#!/usr/bin/env bash
# Hand-off views of every level, gathered under build/views/LEVEL (make views)
#
# From each level's final database: the partitions' routed results, the
# top's after its ECO. Each folder holds
#   LEVEL.gds                 layout (the top's with the partitions merged)
#   LEVEL.lef                 abstract
#   LEVEL_ss|ff|tt.lib        timing view, one corner a session
#   LEVEL.v                   netlist
#   LEVEL_ss|tt|ff.spef       extraction at each corner
#   LEVEL.func|shift.sdc      constraints of each mode, with the reference
#                             pin of the port delays resolved
#   LEVEL.scan_chains.txt     each scan chain's clock, ports, length and
#                             flops in order from scan-in
#   MANIFEST.txt              each file's origin and SHA-256
# The kit has one set of extraction rules, which the flow and the sign-off
# command apply at every corner, so the three SPEF files hold the same
# extraction; each corner's delays come from its Liberty.
# A missing input stops the script with an error. VIEWS_OUT and
# VIEWS_VARIANT_LEVEL choose another folder and database (release 1.1's).
# VIEWS_LIBS=r12 takes the timing views of release 1.2 from build/char
# (scripts/characterize.sh) in place of the flow's: LEVEL_ss|ff|tt.lib for a
# partition, fbc_top_func|shift_ss|ff|tt.lib for the top. VIEWS_LIBS=r13 is
# release 1.3, the same but with the top's r13 views, and VIEWS_LIBS=r14 or
# r15 release 1.4 or 1.5, with that release's top views and scan chains.
set -euo pipefail
cd "$(dirname "$0")/.."
case ${VIEWS_LIBS:-} in
  "" | r12 | r13 | r14 | r15) ;;
  *) echo "views: VIEWS_LIBS must be r12 to r15, not '$VIEWS_LIBS'"; exit 1 ;;
esac

for level in fbc_tap fbc_comb fbc_top; do
  variant=base
  [[ $level == fbc_top ]] && variant=eco
  override=VIEWS_VARIANT_$level
  variant=${!override:-$variant}
  src=build/flow/$level/results/asap7/$level/$variant
  dst=${VIEWS_OUT:-build/views}/$level
  rm -rf "$dst"
  mkdir -p "$dst"
  declare -A from=()
  from[$level.gds]=$src/6_final.gds
  from[$level.lef]=$src/$level.lef
  from[${level}_ss.lib]=$src/${level}_slow.lib
  from[${level}_ff.lib]=$src/${level}_fast.lib
  from[${level}_tt.lib]=$src/${level}_typical.lib
  libs=${VIEWS_LIBS:-}
  release=
  if [[ $libs == r1[345] ]]; then
    release=" for release ${libs/r1/1.}"
    [[ $level == fbc_top ]] || libs=r12
  fi
  if [[ -n $libs ]]; then
    for corner in ss ff tt; do
      unset "from[${level}_$corner.lib]"
      if [[ $level == fbc_top ]]; then
        for mode in func shift; do
          from[${level}_${mode}_$corner.lib]=build/char/$level/${level}_${libs}_${mode}_$corner.lib
        done
      else
        from[${level}_$corner.lib]=build/char/$level/${level}_${libs}_$corner.lib
      fi
    done
  fi
  from[$level.v]=$src/6_final.v
  for corner in ss tt ff; do
    from[${level}_$corner.spef]=$src/6_final.spef
  done
  for mode in func shift; do
    from[$level.$mode.sdc]=$src/$level.$mode.sdc
  done
  chains=base
  [[ $level == fbc_top && ${VIEWS_LIBS:-} == r1[45] ]] && chains=$VIEWS_LIBS
  from[$level.scan_chains.txt]=build/flow/$level/results/asap7/$level/$chains/scan_chains.txt
  {
    echo "# Hand-off views of $level$release${libs:+ ($libs timing views)}, written by scripts/collect_views.sh"
    echo "# file  origin  sha256"
    for name in $(printf '%s\n' "${!from[@]}" | sort); do
      cp "${from[$name]}" "$dst/$name"
      echo "$name  ${from[$name]}  $(sha256sum < "$dst/$name" | cut -d' ' -f1)"
    done
  } > "$dst/MANIFEST.txt"
  unset from
  echo "views: $level, $(($(wc -l < "$dst/MANIFEST.txt") - 2)) files in $dst"
done
