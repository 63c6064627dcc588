# the late model renamed into an early library, one arc an output as before
1s/^library (\(.*\)) {$/library (\1_early) {/
