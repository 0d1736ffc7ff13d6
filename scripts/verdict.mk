# a session passes only on status 0 with its PASS line, and one that ends otherwise without a
# FAIL line of its own gets one here. the argument is the word that follows PASS and FAIL in
# the session's own verdict, empty for any
define session_verdict
status=$$?; grep -v '^\[INFO' $@; \
if [ $$status -eq 0 ] && grep -q '^PASS $(1)' $@; then exit 0; fi; \
grep -q '^FAIL $(1)' $@ || echo "FAIL $(notdir $(basename $@)): the session ended with status $$status and no verdict, see $@"; \
exit 1
endef
