#!/bin/bash
# ============================================================================
# build_release.sh : rebuilds a release from its own commit
# ============================================================================
# Arguments: version, commit, the checkout's layout folder, make goals.
# RELEASE_DIR, RELEASE_CPUS and RELEASE_ENV (names kept in the environment)
# come from make.
set -euo pipefail

version=$1
commit=$(git rev-parse --verify --quiet "$2^{commit}")
layout=$3
shift 3

release=${RELEASE_DIR}/${version}
source=${release}/src

# Up to date
if [ "$(cat "${release}/commit" 2>/dev/null)" = "${commit}" ] \
   && [ -f "${release}/final.def" ] && [ -f "${release}/iqcal.lef" ]; then
  echo "release ${version}: up to date at ${commit}"
  exit 0
fi
rm -f "${release}/commit"

# Checkout of the release commit
if [ ! -d "${source}/.git" ] || [ "$(git -C "${source}" rev-parse HEAD)" != "${commit}" ]; then
  rm -rf "${release}"
  mkdir -p "${release}"
  git clone --quiet --shared --no-checkout "$(git rev-parse --show-toplevel)" "${source}"
  git -C "${source}" checkout --quiet --detach "${commit}"
fi

# The release's own make, with none of this tree's settings in its
# environment, so that a setting changed here cannot reach an old release.
# Its thread count stays the release's own, since the router repeats a run
# exactly only at the same count.
kept=()
for name in ${RELEASE_ENV}; do
  kept+=("${name}=${!name}")
done
env -i "${kept[@]}" taskset -c "${RELEASE_CPUS}" \
  make --no-print-directory -C "${source}" PNR_CPUS="${RELEASE_CPUS}" "$@"

# Layout and abstract at fixed paths
cp "${source}/${layout}/final.def" "${release}/final.def"
cp "${source}/${layout}/views/iqcal.lef" "${release}/iqcal.lef"
echo "${commit}" > "${release}/commit"
echo "release ${version}: ${release}/final.def and ${release}/iqcal.lef at ${commit}"
