"""Figures that the layout tool's stage logs give, by the tool's message ids.

scripts/cell_breakdown.py reads the stage logs through this table, so that
the tool's own message ids and texts stay here. Each entry: the project's key,
the tool's message id (or None for a line that a project script prints
with the key as its prefix), the pattern of the figures, and what they count.
"""

import re

LOG_LINES = (
    ("placer_synthesis_buffers", "GPL-9001", r"(\d+) buffers were chosen before the cells had places", "synthesis buffers seen by the placer"),
    ("placer_repair_step", "GPL-0107", r"repair_design delta area: ([-\d.]+) um\^2", "placer repair step, area um2"),
    ("placer_repair_total", "GPL-1013", r"Total timing-driven delta area: ([-\d.]+)", "placer repair in all, area um2"),
    ("ties", None, r"(\d+) tied SRAM pins on (\d+) shared tie cells, (\d+) ties and buffers removed",
     "tied SRAM pins, shared ties, ties and buffers removed"),
    ("port_inputs", "RSZ-0027", r"Inserted (\d+) \S+ input buffers", "input port buffers"),
    ("port_outputs", "RSZ-0028", r"Inserted (\d+) \S+ output buffers", "output port buffers"),
    ("ties_removed", "RSZ-9910", r"Removed (\d+) tie cells", "tie cells removed by design repair"),
    ("ties_moved", "RSZ-9912", r"added (\d+), moved (\d+), removed (\d+) buffers behind them", "tie cells added, moved, removed"),
    ("design_buffers", "RSZ-0038", r"Inserted (\d+) buffers in (\d+) nets", "design repair buffers, nets"),
    ("design_resized", "RSZ-0039", r"Resized (\d+) instances", "design repair resized"),
    ("setup_removed", "RSZ-0059", r"Removed (\d+) buffers", "setup repair buffers removed"),
    ("setup_buffers", "RSZ-0040", r"Inserted (\d+) buffers", "setup repair buffers"),
    ("setup_resized", "RSZ-0051", r"Resized (\d+) instances", "setup repair resized"),
    ("setup_cones", "RSZ-9903", r"Rebuilt (\d+) cones", "setup repair cones rebuilt"),
    ("hold_buffers", "RSZ-0032", r"Inserted (\d+) hold buffers", "hold buffers and delay cells"),
    ("hold_resized", "RSZ-0132", r"Resized (\d+) instances", "hold repair resized"),
    ("tree_buffers", "CTS-0018", r"Created (\d+) clock buffers", "clock tree buffers"),
    ("sram_lead", None, r"(\d+) clock buffers left without loads removed", "clock buffers the SRAM lead removed"),
    ("cts", None, r"(\d+) buffers in front of \d+ SRAM clock pins", "SRAM clock delay buffers"),
    ("diodes", "GRT-0015", r"Inserted (\d+) diodes", "antenna diodes"),
)


class LogLineError(Exception):
    pass


def figures_of(line):
    """The (key, label, figures) entries that one log line gives.

    A line with a listed message id whose figures do not parse raises
    LogLineError, so that a changed message is never read as no figures."""
    found = []
    for key, message, pattern, label in LOG_LINES:
        if message is not None:
            if f"[INFO {message}]" not in line and f"[WARNING {message}]" not in line:
                continue
            match = re.search(pattern, line)
            if not match:
                raise LogLineError(f"cannot read the figures of '{line.strip()}'")
        else:
            match = re.search(pattern, line) if line.startswith(key + ":") else None
            if not match:
                continue
        found.append((key, label, match.groups()))
    return found
