#!/bin/sh
# Waits up to ten seconds for a file to appear: await.sh FILE
for step in $(seq 100); do
  [ -f "$1" ] && exit 0
  sleep 0.1
done
echo "no $1 after ten seconds"
exit 1
