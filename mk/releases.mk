# Earlier releases, rebuilt from their release commits

.PHONY: release-rebuild

RELEASE_COMMIT_1.0 = 82c853caa69b2656881f80d49774e04c286fef95
RELEASE_COMMIT_1.1 = a8d26a252d1bf66ed634f561b86f69e787b70d3d
RELEASE_COMMIT_1.2 = a4d871ac7042ad008f1f58c867dc95ddfb1b39ec
RELEASE_COMMIT_1.3 = 337a5fa356c0b27baafb444f3aad25608a4e1984
RELEASES = 1.0 1.1 1.2 1.3
RELEASE_DIR = $(abspath build/releases/$(RELEASE))

# Clone the release commit into a folder of its own and run that commit's sign-off there
# The clone keeps its own history, so the hand-off's manifest names the release commit. A shallow clone or an
# export without history stops here, since the commit cannot be found.
release-rebuild:
	@[ -n "$(filter $(RELEASE),$(RELEASES))" ] || { echo "release-rebuild: set RELEASE to one of $(RELEASES)"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT_$(RELEASE))^{commit} 2> /dev/null || { \
	  echo "release-rebuild: commit $(RELEASE_COMMIT_$(RELEASE)) of release $(RELEASE) is not in this repository's history;" \
	    "clone the repository with its full history and run the target again"; exit 1; }
	rm -rf $(RELEASE_DIR) && mkdir -p $(dir $(RELEASE_DIR))
	git clone -q --no-checkout . $(RELEASE_DIR)
	git -C $(RELEASE_DIR) checkout -q $(RELEASE_COMMIT_$(RELEASE))
	cd $(RELEASE_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) signoff NUM_CORES=$(NUM_CORES)
