"""Copy of the views whose SS Liberty log names another database checksum."""
import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
log = target / "liberty_SS.log"
text, count = re.subn(r"^(database .* md5 )[0-9a-f]{32}$", r"\g<1>00000000000000000000000000000000", log.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"{log}: no single database line")
log.write_text(text)
print(f"{log}: database checksum replaced")
