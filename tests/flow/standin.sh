#!/bin/sh
# Stand-in for a stage of make full

# Take a second, and fail when the target is named in STANDIN_FAIL
echo "standin: $*"
sleep 1
case " ${STANDIN_FAIL:-} " in
    *" $1 "*) echo "standin: $1 fails"; exit 2 ;;
esac
